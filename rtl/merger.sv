// ===========================================================================
// merger.sv  Per-record collection of lane decisions into list entries
// ===========================================================================

module merger #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 flush,

  input  logic                 desc_valid,
  input  logic                 desc_marker,
  input  logic                 desc_odd,
  input  logic [31:0]          desc_payload,

  input  logic [LANES-1:0]     lane_valid,
  input  logic [LANES-1:0]     lane_unmapped,
  input  logic [3*LANES-1:0]   lane_fold,
  input  logic [10*LANES-1:0]  lane_swd,
  input  logic [10*LANES-1:0]  lane_csl,
  input  logic [7*LANES-1:0]   lane_stripe,
  input  logic [4*LANES-1:0]   lane_residual,
  input  logic [4*LANES-1:0]   lane_bank,

  output logic                 unit_room,

  output logic                 unit_write,
  output logic [63:0]          unit_data,
  output logic                 cell_write,
  output logic [63:0]          cell_data,
  output logic                 marker_write,
  output logic [15:0]          marker_tag,
  output logic [15:0]          marker_lost,
  output logic [7:0]           marker_skipped,
  input  logic [8:0]           unit_count,
  input  logic                 cell_full,
  input  logic                 marker_full,

  output logic                 busy,
  output logic                 ev_unit_entry,
  output logic                 ev_cell_entry,
  output logic                 ev_lost_cell,
  output logic                 ev_skipped_marker,
  output logic [2:0]           ev_unmapped
);

  // ---------------------------------------------------------------------------
  // Record phases
  // ---------------------------------------------------------------------------

  // Phase 0 is the cycle in which the descriptor and the first lane results
  // arrive. Records are at least four cycles apart, so each phase of the
  // schedule below belongs to one record only and the nibble slots are read
  // before the next record overwrites them.
  localparam int UNIT_PHASE = (LANES == 4) ? 1 : 2;
  localparam int CELL_PHASE = (LANES == 4) ? 1 : 3;
  localparam int ODD_PHASE  = (LANES == 4) ? 0 : 2;

  logic [5:0] phase;
  logic [5:1] phase_line;
  logic       record_start;

  // A record that yields no entry and no marker starts no phases and leaves
  // the clock off. Its slots keep the last record's words, which no phase
  // reads. At two lanes the odd nibbles' results arrive only in phase 2, so
  // the descriptor's live odd nibble flag starts the phases for them.
  if (LANES == 4) begin : g_start_on_work
    logic [3:0] lane_work;

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane_work
      assign lane_work[lane] = lane_valid[lane]
                             & ((lane_residual[4*lane +: 4] != 4'd0) | (lane_fold[3*lane +: 3] != 3'd0));
    end

    assign record_start = desc_valid & (desc_marker | (|lane_work));
  end else begin : g_start_on_odd
    logic [1:0] lane_work;

    for (genvar lane = 0; lane < 2; lane++) begin : g_lane_work
      assign lane_work[lane] = lane_valid[lane]
                             & ((lane_residual[4*lane +: 4] != 4'd0) | (lane_fold[3*lane +: 3] != 3'd0));
    end

    assign record_start = desc_valid & (desc_marker | desc_odd | (|lane_work));
  end

  assign phase = {phase_line, record_start};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      phase_line <= 5'd0;
    else
      phase_line <= phase[4:0];
  end

  // descriptor
  logic        record_marker;
  logic [31:0] record_payload;
  logic        record_clk;

  clock_gate u_record_gate (
    .clk         (clk),
    .enable      (record_start),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      record_marker  <= 1'b0;
      record_payload <= 32'd0;
    end else begin
      record_marker  <= desc_marker;
      record_payload <= desc_payload;
    end
  end

  // ---------------------------------------------------------------------------
  // Nibble slots
  // ---------------------------------------------------------------------------

  logic [3:0] slot_valid;
  logic [3:0] slot_marked;
  logic [3:0] slot_folded;
  logic [2:0] slot_fold [4];
  logic [9:0] slot_swd [4];
  logic [9:0] slot_csl [4];
  logic [6:0] slot_stripe [4];
  logic [3:0] slot_bank [4];
  logic [3:0] slot_residual [4];

  for (genvar nibble = 0; nibble < 4; nibble++) begin : g_slot
    localparam int LANE    = (LANES == 4) ? nibble : nibble / 2;
    localparam int CAPTURE = (nibble % 2 == 1) ? ODD_PHASE : 0;

    logic       capture;
    logic       load;
    logic       slot_clk;
    logic [2:0] fold;
    logic [9:0] swd;
    logic [9:0] csl;
    logic [6:0] stripe;
    logic [3:0] bank;
    logic [3:0] residual;

    assign capture = phase[CAPTURE];
    assign load    = capture & lane_valid[LANE];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        slot_valid[nibble] <= 1'b0;
      else if (capture)
        slot_valid[nibble] <= lane_valid[LANE];
    end

    // valid slots with residual bits or a fold, so the writes need no compare
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_marked[nibble] <= 1'b0;
        slot_folded[nibble] <= 1'b0;
      end else if (capture) begin
        slot_marked[nibble] <= lane_valid[LANE] & (lane_residual[4*LANE +: 4] != 4'd0);
        slot_folded[nibble] <= lane_valid[LANE] & (lane_fold[3*LANE +: 3] != 3'd0);
      end
    end

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        fold     <= 3'd0;
        swd      <= 10'd0;
        csl      <= 10'd0;
        stripe   <= 7'd0;
        bank     <= 4'd0;
        residual <= 4'd0;
      end else begin
        fold     <= lane_fold[3*LANE +: 3];
        swd      <= lane_swd[10*LANE +: 10];
        csl      <= lane_csl[10*LANE +: 10];
        stripe   <= lane_stripe[7*LANE +: 7];
        bank     <= lane_bank[4*LANE +: 4];
        residual <= lane_residual[4*LANE +: 4];
      end
    end

    assign slot_fold[nibble]     = fold;
    assign slot_swd[nibble]      = swd;
    assign slot_csl[nibble]      = csl;
    assign slot_stripe[nibble]   = stripe;
    assign slot_bank[nibble]     = bank;
    assign slot_residual[nibble] = residual;
  end

  // ---------------------------------------------------------------------------
  // Unit entries, one nibble per phase
  // ---------------------------------------------------------------------------

  logic [3:0] unit_turn;
  logic [3:0] unit_due;
  logic [1:0] unit_nibble;

  assign unit_turn = phase[UNIT_PHASE +: 4];

  for (genvar nibble = 0; nibble < 4; nibble++) begin : g_unit_due
    assign unit_due[nibble] = unit_turn[nibble] & slot_folded[nibble];
  end

  always_comb begin
    unit_nibble = 2'd0;
    for (int nibble = 0; nibble < 4; nibble++)
      if (unit_turn[nibble])
        unit_nibble = nibble[1:0];
  end

  assign unit_write = |unit_due & ~flush;
  assign unit_data  = {2'b01,
                       unit_nibble,
                       slot_fold[unit_nibble],
                       slot_swd[unit_nibble],
                       slot_csl[unit_nibble],
                       slot_stripe[unit_nibble],
                       slot_bank[unit_nibble],
                       26'd0};

  // ---------------------------------------------------------------------------
  // Cell entry and markers
  // ---------------------------------------------------------------------------

  logic        record_due;
  logic [15:0] residual_mask;
  logic        cell_due;
  logic        marker_due;
  logic        lost;
  logic        skipped;
  logic [15:0] lost_count;
  logic [7:0]  skipped_count;

  assign record_due = phase[CELL_PHASE];

  for (genvar nibble = 0; nibble < 4; nibble++) begin : g_residual
    assign residual_mask[4*nibble +: 4] = slot_valid[nibble] ? slot_residual[nibble] : 4'd0;
  end

  assign cell_due   = record_due & ~record_marker & (|slot_marked) & ~flush;
  assign marker_due = record_due & record_marker & ~flush;

  assign cell_write = cell_due & ~cell_full;
  assign lost       = cell_due & cell_full;
  assign cell_data  = {2'b10,
                       record_payload[31:28],
                       record_payload[27:10],
                       record_payload[9:0],
                       14'd0,
                       residual_mask};

  assign marker_write   = marker_due & ~marker_full;
  assign skipped        = marker_due & marker_full;
  assign marker_tag     = record_payload[15:0];
  assign marker_lost    = lost_count;
  assign marker_skipped = skipped_count;

  // step counters, restarted by each marker that is queued
  logic step_clk;

  clock_gate u_step_gate (
    .clk         (clk),
    .enable      (marker_write | lost | skipped),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_count    <= 16'd0;
      skipped_count <= 8'd0;
    end else if (marker_write) begin
      lost_count    <= 16'd0;
      skipped_count <= 8'd0;
    end else begin
      if (lost && lost_count != 16'hFFFF)
        lost_count <= lost_count + 16'd1;
      if (skipped && skipped_count != 8'hFF)
        skipped_count <= skipped_count + 8'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Unit room
  // ---------------------------------------------------------------------------

  logic room_next;

  assign room_next = unit_count <= 9'd224;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      unit_room <= 1'b1;
    else
      unit_room <= room_next;
  end

  // ---------------------------------------------------------------------------
  // Events and clock demand
  // ---------------------------------------------------------------------------

  always_comb begin
    ev_unmapped = 3'd0;
    for (int lane = 0; lane < LANES; lane++)
      ev_unmapped = ev_unmapped + {2'd0, lane_valid[lane] & lane_unmapped[lane]};
  end

  assign ev_unit_entry     = unit_write;
  assign ev_cell_entry     = cell_write;
  assign ev_lost_cell      = lost;
  assign ev_skipped_marker = skipped;

  assign busy = record_start | (|phase_line) | (room_next != unit_room);

endmodule
