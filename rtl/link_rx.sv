// ===========================================================================
// link_rx.sv  Input link capture, framing and record FIFO write
// ===========================================================================

module link_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_sop,
  input  logic [15:0] in_data,
  input  logic        fifo_in_reset,
  input  logic        fifo_full,
  output logic        fifo_push,
  output logic [63:0] fifo_data,
  output logic [15:0] malformed_gray,
  output logic [15:0] reset_drops_gray,
  output logic [15:0] overflow_gray
);

  localparam logic [3:0] OPCODE_FAIL   = 4'd1;
  localparam logic [3:0] OPCODE_MARKER = 4'd2;

  logic        beat_valid;
  logic        beat_sop;

  logic [1:0]  beat_index;
  logic [1:0]  index_next;
  logic        record_open;
  logic        beat_start;
  logic        beat_stray;
  logic        beat_next;
  logic        beat_last;
  logic        record_gap;
  logic        opcode_legal;
  logic        record_complete;
  logic        malformed_event;

  logic [3:0][15:0] record;
  logic        reset_drop_event;
  logic        overflow_event;

  // ---------------------------------------------------------------------------
  // Pad capture
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_sop   <= 1'b0;
    end else begin
      beat_valid <= in_valid;
      beat_sop   <= in_sop;
    end
  end

  // framing gate, open while a beat is captured or a record is open
  logic frame_clk;

  clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (beat_valid | record_open),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  // ---------------------------------------------------------------------------
  // Framing
  // ---------------------------------------------------------------------------

  // beat_index is the slot of the next beat, and 0 means no record is open
  assign record_open  = beat_index != 2'd0;
  assign beat_start   = beat_valid & beat_sop;
  assign beat_stray   = beat_valid & ~beat_sop & ~record_open;
  assign beat_next    = beat_valid & ~beat_sop & record_open;
  assign beat_last    = beat_next & (beat_index == 2'd3);
  assign record_gap   = ~beat_valid & record_open;
  assign opcode_legal = (record[0][3:0] == OPCODE_FAIL) | (record[0][3:0] == OPCODE_MARKER);

  assign record_complete = beat_last & opcode_legal;

  // the cases are exclusive, so at most one count per cycle
  assign malformed_event = (beat_start & record_open)
                         | beat_stray
                         | record_gap
                         | (beat_last & ~opcode_legal);

  always_comb begin
    if (beat_start)
      index_next = 2'd1;
    else if (beat_next)
      index_next = beat_index + 2'd1;
    else if (record_gap)
      index_next = 2'd0;
    else
      index_next = beat_index;
  end

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n)
      beat_index <= 2'd0;
    else
      beat_index <= index_next;
  end

  // Beat assembly straight from the pads. A beat lands in the slot that the
  // framing gives it a cycle later, so the record is whole in the cycle in
  // which its last beat is framed.
  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    logic        slot_write;
    logic        slot_clk;
    logic [15:0] slot_word;

    if (slot == 0) begin : g_header
      assign slot_write = in_valid & in_sop;
    end else begin : g_body
      assign slot_write = in_valid & ~in_sop & (index_next == 2'(slot));
    end

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_write),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n)
        slot_word <= '0;
      else
        slot_word <= in_data;
    end

    assign record[slot] = slot_word;
  end

  // ---------------------------------------------------------------------------
  // FIFO push
  // ---------------------------------------------------------------------------

  // pushed in the cycle of the last beat, before the next header can land
  assign fifo_data        = record;
  assign fifo_push        = record_complete & ~fifo_in_reset & ~fifo_full;
  assign reset_drop_event = record_complete & fifo_in_reset;
  assign overflow_event   = record_complete & ~fifo_in_reset & fifo_full;

  // ---------------------------------------------------------------------------
  // Status counters
  // ---------------------------------------------------------------------------

  gray_counter #(.WIDTH(16)) u_malformed_count (
    .clk       (frame_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .increment (malformed_event),
    .gray      (malformed_gray)
  );

  gray_counter #(.WIDTH(16)) u_reset_drops_count (
    .clk       (frame_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .increment (reset_drop_event),
    .gray      (reset_drops_gray)
  );

  gray_counter #(.WIDTH(16)) u_overflow_count (
    .clk       (frame_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .increment (overflow_event),
    .gray      (overflow_gray)
  );

endmodule
