// ===========================================================================
// tb_distributor.sv  Record pacing, nibble split and descriptor delay
// ===========================================================================

`timescale 1ns / 1ps

module tb_distributor #(
  parameter int LANES = 4
);

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic [63:0] records [$];
  logic        fifo_valid = 1'b0;
  logic [63:0] fifo_data = 64'd0;
  logic        fifo_pop;
  logic        hold = 1'b0;
  logic [3:0]  lane_active = 4'b1111;
  logic        lanes_idle;
  logic [LANES-1:0]   lane_valid;
  logic [2*LANES-1:0] lane_nibble;
  logic [4*LANES-1:0] lane_mask;
  logic [3:0]  lane_bank;
  logic [17:0] lane_row;
  logic [9:0]  lane_col;
  logic        desc_valid;
  logic        desc_marker;
  logic [31:0] desc_payload;
  logic        ev_record;
  logic        ev_marker;
  logic        ev_clear_drop;

  // the FIFO head is copied by hand, since a queue element cannot drive a net
  task automatic show_head();
    fifo_valid = records.size() != 0;
    fifo_data  = fifo_valid ? records[0] : 64'd0;
  endtask

  distributor #(.LANES(LANES)) u_distributor (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .fifo_valid (fifo_valid), .fifo_data (fifo_data),
    .fifo_pop (fifo_pop), .hold (hold), .lane_active (lane_active), .lanes_idle (lanes_idle),
    .lane_valid (lane_valid), .lane_nibble (lane_nibble), .lane_mask (lane_mask),
    .lane_bank (lane_bank), .lane_row (lane_row), .lane_col (lane_col),
    .desc_valid (desc_valid), .desc_marker (desc_marker), .desc_payload (desc_payload),
    .ev_record (ev_record), .ev_marker (ev_marker), .ev_clear_drop (ev_clear_drop)
  );

  // ---------------------------------------------------------------------------
  // Expected lane inputs and descriptors by cycle
  // ---------------------------------------------------------------------------

  typedef struct {
    longint      cycle;
    logic [1:0]  nibble;
    logic [3:0]  mask;
    logic [31:0] address;
  } nibble_t;

  typedef struct {
    longint      cycle;
    logic        marker;
    logic [31:0] payload;
  } desc_t;

  nibble_t want_nibbles [LANES][$];
  desc_t   want_descs [$];
  longint  cycle = 0;
  longint  last_pop = -100;
  longint  last_lane_input = -100;
  int      errors = 0;
  int      drops = 0;
  int      want_drops = 0;
  int      fails = 0;
  int      markers = 0;

  task automatic fail(input string text);
    errors++;
    $display("FAIL %0t %s", $time, text);
  endtask

  always @(posedge clk) begin
    cycle++;
    if (fifo_pop) begin
      logic [63:0] record;
      logic        any_nibble;
      record = records[0];
      if (cycle - last_pop < 4)
        fail("records taken closer than four cycles");
      last_pop = cycle;
      any_nibble = 1'b0;
      if (hold) begin
        want_drops++;
      end else if (record[3:0] == 4'd2) begin
        want_descs.push_back('{cycle + 6, 1'b1, {16'd0, record[63:48]}});
      end else begin
        for (int nibble = 0; nibble < 4; nibble++) begin
          int lane;
          int delay;
          lane  = (LANES == 4) ? nibble : nibble / 2;
          delay = (LANES == 4 || nibble % 2 == 0) ? 1 : 3;
          if (lane_active[lane] && record[48 + 4*nibble +: 4] != 4'd0) begin
            want_nibbles[lane].push_back('{cycle + delay, 2'(nibble), record[48 + 4*nibble +: 4],
                                           {record[7:4], record[33:16], record[43:34]}});
            any_nibble = 1'b1;
          end
        end
        if (any_nibble)
          want_descs.push_back('{cycle + 6, 1'b0, {record[7:4], record[33:16], record[43:34]}});
      end
    end

    for (int lane = 0; lane < LANES; lane++) begin
      if (want_nibbles[lane].size() != 0 && want_nibbles[lane][0].cycle == cycle) begin
        nibble_t want;
        want = want_nibbles[lane].pop_front();
        if (!lane_valid[lane] || lane_nibble[2*lane +: 2] != want.nibble || lane_mask[4*lane +: 4] != want.mask
            || {lane_bank, lane_row, lane_col} != want.address)
          fail($sformatf("lane %0d nibble record", lane));
      end else if (lane_valid[lane]) begin
        fail($sformatf("lane %0d unexpected nibble record", lane));
      end
      if (lane_valid[lane])
        last_lane_input = cycle;
    end

    if (want_descs.size() != 0 && want_descs[0].cycle == cycle) begin
      desc_t want;
      want = want_descs.pop_front();
      if (!desc_valid || desc_marker != want.marker || desc_payload != want.payload)
        fail("descriptor");
    end else if (desc_valid) begin
      fail("unexpected descriptor");
    end

    // a lane stays busy through cycle 6 of its last nibble record
    if (lanes_idle && cycle - last_lane_input < 6)
      fail("lanes_idle while a lane works");
    drops   += int'(ev_clear_drop);
    fails   += int'(ev_record);
    markers += int'(ev_marker);

    // the head leaves after the edge that took it
    if (fifo_pop) begin
      #1;
      void'(records.pop_front());
      show_head();
    end
  end

  function automatic logic [63:0] random_record();
    logic [63:0] record;
    record = {$urandom, $urandom};
    record[3:0] = (($urandom % 10) == 0) ? 4'd2 : 4'd1;
    if (($urandom % 4) == 0)
      record[63:48] = 16'(1) << ($urandom % 16);
    return record;
  endfunction

  int want_fails = 0;
  int want_markers = 0;

  initial begin
    void'($urandom(5));
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    for (int burst = 0; burst < 60; burst++) begin
      int count;
      count = 1 + $urandom % 6;
      for (int index = 0; index < count; index++) begin
        logic [63:0] record;
        record = random_record();
        records.push_back(record);
        show_head();
      end
      if (burst % 10 == 3)
        lane_active = 4'($urandom);
      hold = (burst % 7 == 5);
      repeat ($urandom % 40) @(negedge clk);
    end
    hold = 1'b0;
    while (records.size() != 0)
      @(negedge clk);
    repeat (20) @(negedge clk);
    if (want_descs.size() != 0)
      fail("descriptors missing");
    for (int lane = 0; lane < LANES; lane++)
      if (want_nibbles[lane].size() != 0)
        fail("nibble records missing");
    if (drops != want_drops || drops == 0)
      fail($sformatf("%0d drops counted, %0d expected", drops, want_drops));
    if (!lanes_idle)
      fail("lanes not idle at the end");
    $display("distributor LANES=%0d: %0d fail records, %0d markers, %0d drops", LANES, fails, markers, drops);
    if (errors == 0)
      $display("PASS tb_distributor");
    else
      $display("FAIL tb_distributor with %0d errors", errors);
    $finish;
  end

endmodule
