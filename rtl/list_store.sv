// ===========================================================================
// list_store.sv  Unit and cell list rings with step barriers
// ===========================================================================

module list_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        flush,

  input  logic        unit_write,
  input  logic [63:0] unit_data,
  input  logic        cell_write,
  input  logic [63:0] cell_data,
  input  logic        marker_write,
  input  logic [15:0] marker_tag,
  input  logic [15:0] marker_lost,
  input  logic [7:0]  marker_skipped,
  output logic [8:0]  unit_count,
  output logic        cell_full,
  output logic        marker_full,

  input  logic        unit_read,
  input  logic        cell_read,
  input  logic        marker_pop,
  output logic        unit_grant,
  output logic        cell_grant,
  output logic        unit_ready,
  output logic        cell_ready,
  output logic        marker_ready,
  output logic [63:0] unit_entry,
  output logic [63:0] cell_entry,
  output logic [63:0] marker_entry,
  output logic        busy,

  input  logic        list_bist_sel,
  input  logic        list_bist_write,
  input  logic        list_bist_read,
  input  logic [7:0]  list_bist_addr,
  input  logic        list_bist_data,
  input  logic        list_bist_check,
  input  logic        list_bist_expect,
  output logic [1:0]  list_bist_fail
);

  // ---------------------------------------------------------------------------
  // Ring pointers
  // ---------------------------------------------------------------------------

  // Pointers carry a wrap bit, so a full ring and a barrier a whole ring ahead
  // of the read pointer are told apart from an empty one.
  logic [8:0] unit_write_ptr;
  logic [8:0] unit_read_ptr;
  logic [8:0] cell_write_ptr;
  logic [8:0] cell_read_ptr;
  logic       unit_empty;
  logic       cell_empty;
  logic       unit_accept;
  logic       cell_accept;
  logic       marker_accept;
  logic [8:0] unit_write_step;
  logic [8:0] cell_write_step;
  logic [8:0] unit_write_next;
  logic [8:0] cell_write_next;
  logic       pointer_clk;

  assign unit_count = unit_write_ptr - unit_read_ptr;
  assign unit_empty = unit_write_ptr == unit_read_ptr;
  assign cell_empty = cell_write_ptr == cell_read_ptr;
  assign cell_full  = (cell_write_ptr[8] != cell_read_ptr[8]) & (cell_write_ptr[7:0] == cell_read_ptr[7:0]);

  assign unit_accept = unit_write & ~flush;
  assign cell_accept = cell_write & ~flush & ~cell_full;

  // increments run beside the accept decision, which only selects
  assign unit_write_step = unit_write_ptr + 9'd1;
  assign cell_write_step = cell_write_ptr + 9'd1;
  assign unit_write_next = unit_accept ? unit_write_step : unit_write_ptr;
  assign cell_write_next = cell_accept ? cell_write_step : cell_write_ptr;

  // write before read
  assign unit_grant = unit_read & ~unit_write & ~flush & ~unit_empty;
  assign cell_grant = cell_read & ~cell_write & ~flush & ~cell_empty;

  clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (flush | unit_accept | cell_accept | unit_grant | cell_grant),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      unit_write_ptr <= 9'd0;
      unit_read_ptr  <= 9'd0;
      cell_write_ptr <= 9'd0;
      cell_read_ptr  <= 9'd0;
    end else if (flush) begin
      unit_write_ptr <= 9'd0;
      unit_read_ptr  <= 9'd0;
      cell_write_ptr <= 9'd0;
      cell_read_ptr  <= 9'd0;
    end else begin
      unit_write_ptr <= unit_write_next;
      cell_write_ptr <= cell_write_next;
      if (unit_grant)
        unit_read_ptr <= unit_read_ptr + 9'd1;
      if (cell_grant)
        cell_read_ptr <= cell_read_ptr + 9'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Barrier and marker queue
  // ---------------------------------------------------------------------------

  logic [2:0]  marker_head;
  logic [2:0]  marker_tail;
  logic        marker_empty;
  logic [8:0]  unit_barrier [4];
  logic [8:0]  cell_barrier [4];
  logic [15:0] queued_tag [4];
  logic [15:0] queued_lost [4];
  logic [7:0]  queued_skipped [4];

  assign marker_empty  = marker_head == marker_tail;
  assign marker_full   = (marker_head[2] != marker_tail[2]) & (marker_head[1:0] == marker_tail[1:0]);
  assign marker_accept = marker_write & ~marker_full & ~flush;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_head <= 3'd0;
      marker_tail <= 3'd0;
    end else if (flush) begin
      marker_head <= 3'd0;
      marker_tail <= 3'd0;
    end else begin
      if (marker_accept)
        marker_tail <= marker_tail + 3'd1;
      if (marker_pop & ~marker_empty)
        marker_head <= marker_head + 3'd1;
    end
  end

  // The merger never writes an entry in the cycle of a marker, so the
  // barrier is the write pointer as it stands, off the accept path.
  assert_marker_alone : assert property (
    @(posedge clk) disable iff (!rst_n)
      marker_write |-> !unit_write && !cell_write);

  // queue slots, each written only by its own push
  for (genvar slot = 0; slot < 4; slot++) begin : g_marker_slot
    logic        slot_push;
    logic        slot_clk;
    logic [8:0]  unit_mark;
    logic [8:0]  cell_mark;
    logic [15:0] tag;
    logic [15:0] lost;
    logic [7:0]  skipped;

    assign slot_push = marker_accept & (marker_tail[1:0] == slot);

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_push),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        unit_mark <= 9'd0;
        cell_mark <= 9'd0;
        tag       <= 16'd0;
        lost      <= 16'd0;
        skipped   <= 8'd0;
      end else begin
        unit_mark <= unit_write_ptr;
        cell_mark <= cell_write_ptr;
        tag       <= marker_tag;
        lost      <= marker_lost;
        skipped   <= marker_skipped;
      end
    end

    assign unit_barrier[slot]   = unit_mark;
    assign cell_barrier[slot]   = cell_mark;
    assign queued_tag[slot]     = tag;
    assign queued_lost[slot]    = lost;
    assign queued_skipped[slot] = skipped;
  end

  // ---------------------------------------------------------------------------
  // Streamer view
  // ---------------------------------------------------------------------------

  logic [8:0] head_unit_barrier;
  logic [8:0] head_cell_barrier;

  assign head_unit_barrier = unit_barrier[marker_head[1:0]];
  assign head_cell_barrier = cell_barrier[marker_head[1:0]];

  assign unit_ready   = marker_empty ? ~unit_empty : (unit_read_ptr != head_unit_barrier);
  assign cell_ready   = marker_empty ? ~cell_empty : (cell_read_ptr != head_cell_barrier);
  assign marker_ready = ~marker_empty & (unit_read_ptr == head_unit_barrier) & (cell_read_ptr == head_cell_barrier);

  assign marker_entry = {2'b11,
                         6'd0,
                         queued_skipped[marker_head[1:0]],
                         queued_lost[marker_head[1:0]],
                         16'd0,
                         queued_tag[marker_head[1:0]]};

  // ---------------------------------------------------------------------------
  // Memory ports
  // ---------------------------------------------------------------------------

  logic        bist_access;
  logic        unit_access;
  logic        cell_access;
  logic        unit_clk;
  logic        cell_clk;
  logic [63:0] unit_dout;
  logic [63:0] cell_dout;
  logic        unit_read_pending;
  logic        cell_read_pending;
  logic        unit_entry_clk;
  logic        cell_entry_clk;

  assign bist_access = list_bist_sel & (list_bist_write | list_bist_read);
  assign unit_access = unit_accept | unit_grant;
  assign cell_access = cell_accept | cell_grant;

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_access | bist_access),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  clock_gate u_cell_gate (
    .clk         (clk),
    .enable      (cell_access | bist_access),
    .test_enable (scan_en),
    .gated_clk   (cell_clk)
  );

  sram_1p_256x64 u_list_unit (
    .clk                (unit_clk),
    .memory_enable      (unit_access),
    .write_enable       (unit_accept),
    .read_enable        (unit_grant),
    .address            (unit_accept ? unit_write_ptr[7:0] : unit_read_ptr[7:0]),
    .write_data         (unit_data),
    .read_data          (unit_dout),
    .bist_enable        (list_bist_sel),
    .bist_memory_enable (bist_access),
    .bist_write_enable  (list_bist_write),
    .bist_read_enable   (list_bist_read),
    .bist_address       (list_bist_addr),
    .bist_write_data    ({64{list_bist_data}})
  );

  sram_1p_256x64 u_list_cell (
    .clk                (cell_clk),
    .memory_enable      (cell_access),
    .write_enable       (cell_accept),
    .read_enable        (cell_grant),
    .address            (cell_accept ? cell_write_ptr[7:0] : cell_read_ptr[7:0]),
    .write_data         (cell_data),
    .read_data          (cell_dout),
    .bist_enable        (list_bist_sel),
    .bist_memory_enable (bist_access),
    .bist_write_enable  (list_bist_write),
    .bist_read_enable   (list_bist_read),
    .bist_address       (list_bist_addr),
    .bist_write_data    ({64{list_bist_data}})
  );

  // read data registered at the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unit_read_pending <= 1'b0;
      cell_read_pending <= 1'b0;
    end else begin
      unit_read_pending <= unit_grant | (list_bist_sel & list_bist_read);
      cell_read_pending <= cell_grant | (list_bist_sel & list_bist_read);
    end
  end

  clock_gate u_unit_entry_gate (
    .clk         (clk),
    .enable      (unit_read_pending),
    .test_enable (scan_en),
    .gated_clk   (unit_entry_clk)
  );

  always_ff @(posedge unit_entry_clk or negedge rst_n) begin
    if (!rst_n)
      unit_entry <= 64'd0;
    else
      unit_entry <= unit_dout;
  end

  clock_gate u_cell_entry_gate (
    .clk         (clk),
    .enable      (cell_read_pending),
    .test_enable (scan_en),
    .gated_clk   (cell_entry_clk)
  );

  always_ff @(posedge cell_entry_clk or negedge rst_n) begin
    if (!rst_n)
      cell_entry <= 64'd0;
    else
      cell_entry <= cell_dout;
  end

  // ---------------------------------------------------------------------------
  // Test compare and clock demand
  // ---------------------------------------------------------------------------

  // registered beside the words, gathered by the controller a cycle later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      list_bist_fail <= 2'd0;
    else
      list_bist_fail <= {list_bist_check & (cell_entry != {64{list_bist_expect}}),
                         list_bist_check & (unit_entry != {64{list_bist_expect}})};
  end

  assign busy = unit_read | cell_read | marker_pop | unit_read_pending | cell_read_pending | flush | list_bist_sel
              | (|list_bist_fail);

endmodule
