// ===========================================================================
// distributor.sv  Record intake and nibble split over the lanes
// ===========================================================================

module distributor #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 fifo_valid,
  input  logic [63:0]          fifo_data,
  output logic                 fifo_pop,

  input  logic                 hold,
  input  logic [3:0]           lane_active,
  output logic                 lanes_idle,

  output logic [LANES-1:0]     lane_valid,
  output logic [2*LANES-1:0]   lane_nibble,
  output logic [4*LANES-1:0]   lane_mask,
  output logic [3:0]           lane_bank,
  output logic [17:0]          lane_row,
  output logic [9:0]           lane_col,

  output logic                 desc_valid,
  output logic                 desc_marker,
  output logic                 desc_odd,
  output logic [31:0]          desc_payload,

  output logic                 ev_record,
  output logic                 ev_marker,
  output logic                 ev_clear_drop
);

  localparam int DELAY = 5;

  // ---------------------------------------------------------------------------
  // Root clock gate
  // ---------------------------------------------------------------------------

  // The root gate opens for a take and for the cycle that clears its
  // pulses. The pace counter and the descriptor delay line run on their own
  // gate, which stays open while a record is in flight.
  logic             gated_clk;
  logic             track_clk;
  logic [1:0]       pace;
  logic             second_pending;
  logic [DELAY+2:0] flight;
  logic             take;
  logic             pulses;
  logic             work;
  logic             tracking;

  assign pulses   = (|lane_valid) | ev_record | ev_marker | ev_clear_drop;
  assign work     = take | pulses | second_pending;
  assign tracking = take | (pace != 2'd0) | (|flight);

  clock_gate u_root_gate (
    .clk         (clk),
    .enable      (work),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  clock_gate u_track_gate (
    .clk         (clk),
    .enable      (tracking),
    .test_enable (scan_en),
    .gated_clk   (track_clk)
  );

  // ---------------------------------------------------------------------------
  // Intake, one record per four cycles
  // ---------------------------------------------------------------------------

  logic        is_marker;
  logic        accept_fail;
  logic        accept_marker;
  logic [15:0] fail_mask;
  logic [3:0]  nibble_live;
  logic        any_live;
  logic        second_take;

  assign take      = fifo_valid & (pace == 2'd0);
  assign fifo_pop  = take;
  assign is_marker = fifo_data[3:0] == 4'd2;
  assign fail_mask = fifo_data[63:48];

  assign accept_fail   = take & ~hold & ~is_marker;
  assign accept_marker = take & ~hold & is_marker;

  // nibble n belongs to lane n, or to lane n/2 with two lanes
  for (genvar nibble = 0; nibble < 4; nibble++) begin : g_live
    localparam int LANE = (LANES == 4) ? nibble : nibble / 2;
    assign nibble_live[nibble] = lane_active[LANE] & (fail_mask[4*nibble +: 4] != 4'd0);
  end

  assign any_live = |nibble_live;

  always_ff @(posedge track_clk or negedge rst_n) begin
    if (!rst_n)
      pace <= 2'd0;
    else if (take)
      pace <= 2'd3;
    else if (pace != 2'd0)
      pace <= pace - 2'd1;
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_record     <= 1'b0;
      ev_marker     <= 1'b0;
      ev_clear_drop <= 1'b0;
    end else begin
      ev_record     <= accept_fail;
      ev_marker     <= accept_marker;
      ev_clear_drop <= take & hold;
    end
  end

  // ---------------------------------------------------------------------------
  // Lane inputs
  // ---------------------------------------------------------------------------

  // The wide groups load on every record taken, whether it is held or not.
  // Their words are read only under a valid, which hold and the live nibbles
  // still decide, so neither reaches the enables of more than a few flops.
  logic load_address;
  logic output_clk;

  assign load_address = accept_fail & any_live;

  clock_gate u_output_gate (
    .clk         (gated_clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_bank <= 4'd0;
      lane_row  <= 18'd0;
      lane_col  <= 10'd0;
    end else begin
      lane_bank <= fifo_data[7:4];
      lane_row  <= fifo_data[33:16];
      lane_col  <= fifo_data[43:34];
    end
  end

  if (LANES == 4) begin : g_four
    assign second_take    = 1'b0;
    assign second_pending = 1'b0;

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      logic load;

      assign load = accept_fail & nibble_live[lane];

      always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n)
          lane_valid[lane] <= 1'b0;
        else
          lane_valid[lane] <= load;
      end

      always_ff @(posedge output_clk or negedge rst_n) begin
        if (!rst_n) begin
          lane_nibble[2*lane +: 2] <= 2'd0;
          lane_mask[4*lane +: 4]   <= 4'd0;
        end else begin
          lane_nibble[2*lane +: 2] <= 2'(lane);
          lane_mask[4*lane +: 4]   <= fail_mask[4*lane +: 4];
        end
      end
    end
  end else begin : g_two
    // The odd nibbles follow two cycles behind the even ones. The delay runs
    // only for a record with a live odd nibble, so a record with even
    // nibbles alone keeps the root gate to its take and pulse cycles.
    logic [1:0] second_delay;
    logic [1:0] second_live;
    logic [7:0] second_mask;
    logic       nibble_clk;

    assign second_take = accept_fail & (nibble_live[1] | nibble_live[3]);

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n)
        second_delay <= 2'd0;
      else
        second_delay <= {second_delay[0], second_take};
    end

    assign second_pending = |second_delay;

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n)
        second_live <= 2'd0;
      else if (second_take)
        second_live <= {nibble_live[3], nibble_live[1]};
    end

    // lane nibble and mask
    clock_gate u_nibble_gate (
      .clk         (gated_clk),
      .enable      (take | second_delay[1]),
      .test_enable (scan_en),
      .gated_clk   (nibble_clk)
    );

    always_ff @(posedge output_clk or negedge rst_n) begin
      if (!rst_n)
        second_mask <= 8'd0;
      else
        second_mask <= {fail_mask[15:12], fail_mask[7:4]};
    end

    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
      logic first;
      logic second;

      assign first  = accept_fail & nibble_live[2*lane];
      assign second = second_delay[1] & second_live[lane];

      always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n)
          lane_valid[lane] <= 1'b0;
        else
          lane_valid[lane] <= first | second;
      end

      always_ff @(posedge nibble_clk or negedge rst_n) begin
        if (!rst_n) begin
          lane_nibble[2*lane +: 2] <= 2'd0;
          lane_mask[4*lane +: 4]   <= 4'd0;
        end else if (take) begin
          lane_nibble[2*lane +: 2] <= 2'(2 * lane);
          lane_mask[4*lane +: 4]   <= fail_mask[8*lane +: 4];
        end else if (second) begin
          lane_nibble[2*lane +: 2] <= 2'(2 * lane + 1);
          lane_mask[4*lane +: 4]   <= second_mask[4*lane +: 4];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Record descriptors, delayed by the lane latency
  // ---------------------------------------------------------------------------

  // Records are at least four cycles apart and the delay is five, so two
  // descriptor slots used in turn hold every record in flight. The slot
  // named by write_slot was last pushed two pushes ago and has left, so a
  // record taken but not pushed may load it too.
  logic        push_desc;
  logic        write_slot;
  logic [1:0]  slot_marker;
  logic [1:0]  slot_odd;
  logic [31:0] slot_payload [2];
  logic [DELAY:0] flight_slot;

  assign push_desc = load_address | accept_marker;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n)
      write_slot <= 1'b0;
    else if (push_desc)
      write_slot <= ~write_slot;
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_desc_slot
    logic        slot_load;
    logic        slot_clk;
    logic        marker;
    logic [31:0] payload;

    assign slot_load = take & (write_slot == 1'(slot));

    clock_gate u_slot_gate (
      .clk         (gated_clk),
      .enable      (slot_load),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        marker  <= 1'b0;
        payload <= 32'd0;
      end else begin
        marker  <= is_marker;
        payload <= is_marker ? {16'd0, fail_mask} : {fifo_data[7:4], fifo_data[33:16], fifo_data[43:34]};
      end
    end

    assign slot_marker[slot]  = marker;
    assign slot_payload[slot] = payload;

    // live odd nibble, for the merger's start at two lanes
    if (LANES == 2) begin : g_odd
      logic odd;

      always_ff @(posedge slot_clk or negedge rst_n) begin
        if (!rst_n)
          odd <= 1'b0;
        else
          odd <= second_take;
      end

      assign slot_odd[slot] = odd;
    end else begin : g_no_odd
      assign slot_odd[slot] = 1'b0;
    end
  end

  // The two tail stages cover the last lane write (cycle 6) and, with two
  // lanes, the odd nibble two cycles behind.
  always_ff @(posedge track_clk or negedge rst_n) begin
    if (!rst_n) begin
      flight      <= '0;
      flight_slot <= '0;
    end else begin
      flight      <= {flight[DELAY+1:0], push_desc};
      flight_slot <= {flight_slot[DELAY-1:0], write_slot};
    end
  end

  assign desc_valid   = flight[DELAY];
  assign desc_marker  = slot_marker[flight_slot[DELAY]];
  assign desc_odd     = slot_odd[flight_slot[DELAY]];
  assign desc_payload = slot_payload[flight_slot[DELAY]];

  assign lanes_idle = ~(|flight) & ~second_pending & ~(|lane_valid);

endmodule
