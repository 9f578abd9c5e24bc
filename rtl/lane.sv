// ===========================================================================
// lane.sv  One nibble lane: mapper, counter memories, folder
// ===========================================================================

module lane #(
  parameter int LANES = 4,
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        active,

  input  logic [23:0] thresh,
  input  logic [23:0] geom,

  // nibble records
  input  logic        in_valid,
  input  logic [1:0]  in_nibble,
  input  logic [3:0]  in_mask,
  input  logic [3:0]  in_bank,
  input  logic [17:0] in_row,
  input  logic [9:0]  in_col,

  // decisions
  input  logic        unit_room,
  output logic        out_valid,
  output logic [1:0]  out_nibble,
  output logic        out_filtered,
  output logic        out_unmapped,
  output logic [2:0]  out_fold,
  output logic [9:0]  out_swd,
  output logic [9:0]  out_csl,
  output logic [6:0]  out_stripe,
  output logic [3:0]  out_residual,
  output logic [3:0]  out_bank,

  // memory test and clear
  input  logic        bist_sel,
  input  logic        bist_port_b,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_check,
  input  logic        bist_expect,
  output logic [1:0]  bist_fail
);

  logic lane_clk;

  // ------------------------------------------------------------------------
  // Stage valids, stage[c] in cycle c of a nibble record
  // ------------------------------------------------------------------------
  logic [6:1] stage;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n)
      stage <= '0;
    else
      stage <= {stage[5:1], in_valid};
  end

  // ------------------------------------------------------------------------
  // Test read tracking
  // ------------------------------------------------------------------------
  logic bist_capture_a;
  logic bist_capture_b;
  logic bist_compare_b;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_capture_a <= 1'b0;
      bist_capture_b <= 1'b0;
    end else begin
      bist_capture_a <= bist_sel & ~bist_port_b & bist_read;
      bist_capture_b <= bist_sel & bist_port_b & bist_read;
    end
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n)
      bist_compare_b <= 1'b0;
    else if (bist_capture_a | bist_capture_b)
      bist_compare_b <= bist_capture_b;
  end

  // ------------------------------------------------------------------------
  // Root clock gate
  // ------------------------------------------------------------------------
  logic lane_busy;

  // a held test fail takes one more edge to clear
  assign lane_busy = in_valid | (|stage) | bist_sel | bist_capture_a | bist_capture_b | (|bist_fail);

  clock_gate u_root_gate (
    .clk         (clk),
    .enable      (lane_busy),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // ------------------------------------------------------------------------
  // Cycle 0: mapper
  // ------------------------------------------------------------------------
  logic       map_mapped;
  logic [9:0] map_swd;
  logic [9:0] map_csl;
  logic [6:0] map_stripe;
  logic       map_side;
  logic [2:0] map_count;
  logic [1:0] map_nibble;
  logic [3:0] map_mask;
  logic [3:0] map_bank;
  logic [7:0] map_swd_threshold;
  logic [7:0] map_csl_threshold;
  logic [7:0] map_adjacent_threshold;

  mapper #(
    .LANES (LANES)
  ) u_mapper (
    .clk                (lane_clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .thresh             (thresh),
    .geom               (geom),
    .in_valid           (in_valid),
    .in_nibble          (in_nibble),
    .in_mask            (in_mask),
    .in_bank            (in_bank),
    .in_row             (in_row),
    .in_col             (in_col),
    .mapped             (map_mapped),
    .swd                (map_swd),
    .csl                (map_csl),
    .stripe             (map_stripe),
    .side               (map_side),
    .count              (map_count),
    .nibble             (map_nibble),
    .mask               (map_mask),
    .bank               (map_bank),
    .swd_threshold      (map_swd_threshold),
    .csl_threshold      (map_csl_threshold),
    .adjacent_threshold (map_adjacent_threshold)
  );

  // ------------------------------------------------------------------------
  // Word addresses
  // ------------------------------------------------------------------------
  // At two lanes the nibble's low bit is the top address bit, so each nibble
  // owns one half of both memories.
  function automatic logic [7:0] count_address(input logic [9:0] index, input logic [1:0] nibble);
    if (LANES == 2)
      return {nibble[0], index[8:2]};
    else
      return index[9:2];
  endfunction

  function automatic logic [7:0] stripe_address(input logic [6:0] index, input logic [1:0] nibble);
    if (LANES == 2)
      return {nibble[0], 2'b11, index[5:1]};
    else
      return {2'b11, index[6:1]};
  endfunction

  // ------------------------------------------------------------------------
  // Cycles 1 and 2: reads
  // ------------------------------------------------------------------------
  logic [0:0]      swd_read_issue;
  logic [1:0]      csl_read_issue;
  logic [0:0][7:0] swd_read_address;
  logic [1:0][7:0] csl_read_address;

  assign swd_read_issue      = stage[1] & map_mapped;
  assign csl_read_issue      = {stage[2] & map_mapped, stage[1] & map_mapped};
  assign swd_read_address[0] = count_address(map_swd, map_nibble);
  assign csl_read_address[0] = count_address(map_csl, map_nibble);
  assign csl_read_address[1] = stripe_address(map_stripe, map_nibble);

  // ------------------------------------------------------------------------
  // Cycles 3 and 4: modify stage
  // ------------------------------------------------------------------------
  logic       modify_mapped;
  logic [9:0] modify_swd;
  logic [9:0] modify_csl;
  logic [6:0] modify_stripe;
  logic [2:0] modify_count;
  logic [1:0] modify_nibble;
  logic [3:0] modify_mask;
  logic [3:0] modify_bank;
  logic [7:0] modify_swd_limit;
  logic [7:0] modify_csl_limit;
  logic [7:0] modify_adjacent_limit;
  logic [7:0] modify_swd_hold;
  logic [7:0] modify_csl_hold;
  logic [7:0] modify_adjacent_hold;
  logic [3:0] modify_swd_select;
  logic [3:0] modify_csl_select;
  logic [3:0] modify_own_select;
  logic [3:0] modify_other_select;

  function automatic logic [7:0] limit(input logic [7:0] threshold, input logic [2:0] fails);
    if (threshold > {5'd0, fails})
      return threshold - {5'd0, fails};
    else
      return 8'd0;
  endfunction

  logic modify_clk;

  clock_gate u_modify_gate (
    .clk         (lane_clk),
    .enable      (stage[2]),
    .test_enable (scan_en),
    .gated_clk   (modify_clk)
  );

  always_ff @(posedge modify_clk or negedge rst_n) begin
    if (!rst_n) begin
      modify_mapped         <= 1'b0;
      modify_swd            <= '0;
      modify_csl            <= '0;
      modify_stripe         <= '0;
      modify_count          <= '0;
      modify_nibble         <= '0;
      modify_mask           <= '0;
      modify_bank           <= '0;
      modify_swd_limit      <= '0;
      modify_csl_limit      <= '0;
      modify_adjacent_limit <= '0;
      modify_swd_hold       <= '0;
      modify_csl_hold       <= '0;
      modify_adjacent_hold  <= '0;
      modify_swd_select     <= '0;
      modify_csl_select     <= '0;
      modify_own_select     <= '0;
      modify_other_select   <= '0;
    end else begin
      modify_mapped         <= map_mapped;
      modify_swd            <= map_swd;
      modify_csl            <= map_csl;
      modify_stripe         <= map_stripe;
      modify_count          <= map_count;
      modify_nibble         <= map_nibble;
      modify_mask           <= map_mask;
      modify_bank           <= map_bank;
      modify_swd_limit      <= limit(map_swd_threshold, map_count);
      modify_csl_limit      <= limit(map_csl_threshold, map_count);
      modify_adjacent_limit <= limit(map_adjacent_threshold, map_count);
      modify_swd_hold       <= map_swd_threshold - 8'd1;
      modify_csl_hold       <= map_csl_threshold - 8'd1;
      modify_adjacent_hold  <= map_adjacent_threshold - 8'd1;
      modify_swd_select     <= 4'd1 << map_swd[1:0];
      modify_csl_select     <= 4'd1 << map_csl[1:0];
      modify_own_select     <= 4'd1 << {map_stripe[0], map_side};
      modify_other_select   <= 4'd1 << {map_stripe[0], ~map_side};
    end
  end

  logic [0:0][7:0]  swd_modify_address;
  logic [1:0][7:0]  csl_modify_address;
  logic [0:0][31:0] swd_current;
  logic [1:0][31:0] csl_current;
  logic [7:0]       swd_count;
  logic [7:0]       csl_count;
  logic [0:0][31:0] swd_next;
  logic [1:0][31:0] csl_next;
  logic             write_request;
  logic             filtered;
  logic [2:0]       fold;
  logic [3:0]       residual;

  assign swd_modify_address[0] = count_address(modify_swd, modify_nibble);
  assign csl_modify_address[0] = count_address(modify_csl, modify_nibble);
  assign csl_modify_address[1] = stripe_address(modify_stripe, modify_nibble);

  // ------------------------------------------------------------------------
  // Counter memories
  // ------------------------------------------------------------------------
  logic swd_bist_fail;
  logic csl_bist_fail;

  counter_pipe #(
    .WORDS (1)
  ) u_count0 (
    .clk            (lane_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .read_issue     (swd_read_issue),
    .read_address   (swd_read_address),
    .prepare        (stage[3]),
    .modify         (stage[4]),
    .modify_address (swd_modify_address),
    .first_select   (modify_swd_select),
    .current_word   (swd_current),
    .first_count    (swd_count),
    .next_word      (swd_next),
    .write_request  (write_request),
    .bist_sel       (bist_sel),
    .bist_port_b    (bist_port_b),
    .bist_write     (bist_write),
    .bist_read      (bist_read),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_capture_a (bist_capture_a),
    .bist_capture_b (bist_capture_b),
    .bist_compare_b (bist_compare_b),
    .bist_check     (bist_check),
    .bist_expect    (bist_expect),
    .bist_fail      (swd_bist_fail)
  );

  counter_pipe #(
    .WORDS (2)
  ) u_count1 (
    .clk            (lane_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .read_issue     (csl_read_issue),
    .read_address   (csl_read_address),
    .prepare        (stage[3]),
    .modify         (stage[4]),
    .modify_address (csl_modify_address),
    .first_select   (modify_csl_select),
    .current_word   (csl_current),
    .first_count    (csl_count),
    .next_word      (csl_next),
    .write_request  (write_request),
    .bist_sel       (bist_sel),
    .bist_port_b    (bist_port_b),
    .bist_write     (bist_write),
    .bist_read      (bist_read),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_capture_a (bist_capture_a),
    .bist_capture_b (bist_capture_b),
    .bist_compare_b (bist_compare_b),
    .bist_check     (bist_check),
    .bist_expect    (bist_expect),
    .bist_fail      (csl_bist_fail)
  );

  assign bist_fail = {csl_bist_fail, swd_bist_fail};

  // ------------------------------------------------------------------------
  // Cycle 4: decision
  // ------------------------------------------------------------------------
  folder u_folder (
    .mapped         (modify_mapped),
    .mask           (modify_mask),
    .count          (modify_count),
    .unit_room      (unit_room),
    .swd_word       (swd_current[0]),
    .csl_word       (csl_current[0]),
    .stripe_word    (csl_current[1]),
    .swd_count      (swd_count),
    .csl_count      (csl_count),
    .swd_select     (modify_swd_select),
    .csl_select     (modify_csl_select),
    .own_select     (modify_own_select),
    .other_select   (modify_other_select),
    .swd_limit      (modify_swd_limit),
    .csl_limit      (modify_csl_limit),
    .adjacent_limit (modify_adjacent_limit),
    .swd_hold       (modify_swd_hold),
    .csl_hold       (modify_csl_hold),
    .adjacent_hold  (modify_adjacent_hold),
    .swd_next       (swd_next[0]),
    .csl_next       (csl_next[0]),
    .stripe_next    (csl_next[1]),
    .write_request  (write_request),
    .filtered       (filtered),
    .fold           (fold),
    .residual       (residual)
  );

  // ------------------------------------------------------------------------
  // Cycle 5: result to the merger
  // ------------------------------------------------------------------------
  logic out_clk;

  clock_gate u_out_gate (
    .clk         (lane_clk),
    .enable      (stage[4]),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_nibble   <= '0;
      out_filtered <= 1'b0;
      out_unmapped <= 1'b0;
      out_fold     <= '0;
      out_swd      <= '0;
      out_csl      <= '0;
      out_stripe   <= '0;
      out_residual <= '0;
      out_bank     <= '0;
    end else begin
      out_nibble   <= modify_nibble;
      out_filtered <= filtered;
      out_unmapped <= ~modify_mapped;
      out_fold     <= fold;
      out_swd      <= modify_swd;
      out_csl      <= modify_csl;
      out_stripe   <= modify_stripe;
      out_residual <= residual;
      out_bank     <= modify_bank;
    end
  end

  assign out_valid = stage[5];

  // ------------------------------------------------------------------------
  // Inactive lane stays quiet
  // ------------------------------------------------------------------------
  // A record taken in the last active cycle still drains its writes, and its
  // last memory pin change comes in cycle 8 of the inactive stretch. At two
  // lanes its odd nibble record runs two cycles behind, up to cycle 10, so
  // the check starts in cycle 9 or 11.
  logic quiet;

  assign quiet = ~active & ~bist_sel;

  property memory_quiet(logic port_enable, logic [5:0] controls);
    @(posedge clk) disable iff (!rst_n)
      quiet && $past(quiet, 1) && $past(quiet, 2) && $past(quiet, 3)
        && $past(quiet, 4) && $past(quiet, 5) && $past(quiet, 6) && $past(quiet, 7)
        && $past(quiet, 8) && (LANES == 4 || ($past(quiet, 9) && $past(quiet, 10)))
        |-> !port_enable && $stable(controls);
  endproperty

  assert_count0_a_quiet : assert property (memory_quiet(u_count0.port_a_enable,
    {u_count0.u_sram.a_memory_enable, u_count0.u_sram.a_write_enable, u_count0.u_sram.a_read_enable,
     u_count0.u_sram.a_bist_memory_enable, u_count0.u_sram.a_bist_write_enable, u_count0.u_sram.a_bist_read_enable}));
  assert_count0_b_quiet : assert property (memory_quiet(u_count0.port_b_enable,
    {u_count0.u_sram.b_memory_enable, u_count0.u_sram.b_write_enable, u_count0.u_sram.b_read_enable,
     u_count0.u_sram.b_bist_memory_enable, u_count0.u_sram.b_bist_write_enable, u_count0.u_sram.b_bist_read_enable}));
  assert_count1_a_quiet : assert property (memory_quiet(u_count1.port_a_enable,
    {u_count1.u_sram.a_memory_enable, u_count1.u_sram.a_write_enable, u_count1.u_sram.a_read_enable,
     u_count1.u_sram.a_bist_memory_enable, u_count1.u_sram.a_bist_write_enable, u_count1.u_sram.a_bist_read_enable}));
  assert_count1_b_quiet : assert property (memory_quiet(u_count1.port_b_enable,
    {u_count1.u_sram.b_memory_enable, u_count1.u_sram.b_write_enable, u_count1.u_sram.b_read_enable,
     u_count1.u_sram.b_bist_memory_enable, u_count1.u_sram.b_bist_write_enable, u_count1.u_sram.b_bist_read_enable}));

endmodule
