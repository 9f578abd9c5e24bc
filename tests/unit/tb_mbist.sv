// ===========================================================================
// tb_mbist.sv  March C- passes, counter clears and list test
// ===========================================================================

`timescale 1ns / 1ps

module tb_mbist;

  localparam int LANES = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic        start = 1'b0;
  logic        clear_request = 1'b0;
  logic [3:0]  lane_en = 4'd0;
  logic        lanes_idle = 1'b1;

  logic        hold;
  logic        busy;
  logic        clearing;
  logic        done;
  logic [17:0] result;
  logic [3:0]  lane_active;
  logic [LANES-1:0] lane_bist_sel;
  logic        bist_port_b;
  logic        bist_write;
  logic        bist_read;
  logic [7:0]  bist_addr;
  logic        bist_data;
  logic        bist_check;
  logic        bist_expect;
  logic [2*LANES-1:0] lane_bist_fail;
  logic        list_bist_sel;
  logic        list_bist_write;
  logic        list_bist_read;
  logic [7:0]  list_bist_addr;
  logic        list_bist_data;
  logic        list_bist_check;
  logic        list_bist_expect;
  logic [1:0]  list_bist_fail;

  mbist #(.LANES(LANES)) u_mbist (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .start (start), .clear_request (clear_request),
    .lane_en (lane_en), .lanes_idle (lanes_idle), .hold (hold), .busy (busy), .clearing (clearing),
    .done (done), .result (result), .lane_active (lane_active), .lane_bist_sel (lane_bist_sel),
    .bist_port_b (bist_port_b), .bist_write (bist_write), .bist_read (bist_read), .bist_addr (bist_addr),
    .bist_data (bist_data), .bist_check (bist_check), .bist_expect (bist_expect),
    .lane_bist_fail (lane_bist_fail), .list_bist_sel (list_bist_sel), .list_bist_write (list_bist_write),
    .list_bist_read (list_bist_read), .list_bist_addr (list_bist_addr), .list_bist_data (list_bist_data),
    .list_bist_check (list_bist_check), .list_bist_expect (list_bist_expect),
    .list_bist_fail (list_bist_fail)
  );

  // ---------------------------------------------------------------------------
  // Lists on the macro models
  // ---------------------------------------------------------------------------

  logic        list_clk;
  logic        list_busy;
  logic [8:0]  unit_count;
  logic        cell_full;
  logic        marker_full;
  logic        unit_grant;
  logic        cell_grant;
  logic        unit_ready;
  logic        cell_ready;
  logic        marker_ready;
  logic [63:0] unit_entry;
  logic [63:0] cell_entry;
  logic [63:0] marker_entry;

  clock_gate u_gate (
    .clk (clk), .enable (list_busy), .test_enable (1'b0), .gated_clk (list_clk)
  );

  list_store u_list_store (
    .clk (list_clk), .rst_n (rst_n), .scan_en (1'b0), .flush (busy),
    .unit_write (1'b0), .unit_data (64'd0), .cell_write (1'b0), .cell_data (64'd0),
    .marker_write (1'b0), .marker_tag (16'd0), .marker_lost (16'd0), .marker_skipped (8'd0),
    .unit_count (unit_count), .cell_full (cell_full), .marker_full (marker_full),
    .unit_read (1'b0), .cell_read (1'b0), .marker_pop (1'b0), .unit_grant (unit_grant),
    .cell_grant (cell_grant), .unit_ready (unit_ready), .cell_ready (cell_ready),
    .marker_ready (marker_ready), .unit_entry (unit_entry), .cell_entry (cell_entry),
    .marker_entry (marker_entry), .busy (list_busy),
    .list_bist_sel (list_bist_sel), .list_bist_write (list_bist_write), .list_bist_read (list_bist_read),
    .list_bist_addr (list_bist_addr), .list_bist_data (list_bist_data), .list_bist_check (list_bist_check),
    .list_bist_expect (list_bist_expect), .list_bist_fail (list_bist_fail)
  );

  // ---------------------------------------------------------------------------
  // Counter memories of the lanes, behavioural
  // ---------------------------------------------------------------------------

  // Lane 2 memory 1 reads bit 5 as 1 on port B only.
  logic [31:0] counter [LANES][2][256];
  logic [31:0] port_out [LANES][2];
  logic [31:0] captured [LANES][2];
  logic        read_pending [LANES];
  int          writes_seen [LANES][2][2];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_model
    always @(posedge clk) begin
      read_pending[lane] <= lane_bist_sel[lane] & bist_read;
      if (read_pending[lane]) begin
        captured[lane][0] <= port_out[lane][0];
        captured[lane][1] <= port_out[lane][1];
      end
      if (lane_bist_sel[lane]) begin
        for (int memory = 0; memory < 2; memory++) begin
          if (bist_write) begin
            counter[lane][memory][bist_addr] <= {32{bist_data}};
            writes_seen[lane][memory][bist_port_b]++;
          end
          if (bist_read) begin
            port_out[lane][memory] <= counter[lane][memory][bist_addr];
            if (lane == 2 && memory == 1 && bist_port_b)
              port_out[lane][memory][5] <= 1'b1;
          end
        end
      end
    end

    // the lanes register the outcome of a check
    always @(posedge clk) begin
      lane_bist_fail[2*lane]     <= bist_check & (captured[lane][0] != {32{bist_expect}});
      lane_bist_fail[2*lane + 1] <= bist_check & (captured[lane][1] != {32{bist_expect}});
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("FAIL %0t %s", $time, text);
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      if ($countones(lane_bist_sel) > 1 && !clearing)
        fail("two lanes under test at once");
      if (list_bist_sel && lane_bist_sel != '0)
        fail("lists and a lane under test at once");
      if ((lane_bist_sel != '0 || list_bist_sel) && !hold)
        fail("memory access without hold");
      if ((lane_bist_sel != '0 || list_bist_sel) && !lanes_idle)
        fail("memory access while lanes busy");
    end
  end

  task automatic fill_counters();
    for (int lane = 0; lane < LANES; lane++)
      for (int memory = 0; memory < 2; memory++)
        for (int address = 0; address < 256; address++)
          counter[lane][memory][address] = $urandom | 32'h1;
  endtask

  task automatic check_cleared(input logic [3:0] lanes);
    for (int lane = 0; lane < LANES; lane++) begin
      int zero_words;
      zero_words = 0;
      for (int memory = 0; memory < 2; memory++)
        for (int address = 0; address < 256; address++)
          zero_words += int'(counter[lane][memory][address] == 32'd0);
      if (lanes[lane] && zero_words != 512)
        fail($sformatf("lane %0d: %0d of 512 words cleared", lane, zero_words));
      if (!lanes[lane] && zero_words != 0)
        fail($sformatf("lane %0d touched by a clear", lane));
    end
  endtask

  task automatic wait_ready();
    while (hold)
      @(negedge clk);
  endtask

  int cycles = 0;
  int clear_cycles;

  always @(posedge clk) begin
    if (lane_bist_sel != '0 && clearing)
      clear_cycles++;
    if (u_mbist.state == 2'd3)
      cycles++;
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    void'($urandom(11));
    fill_counters();
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);
    if (hold || lane_active != 4'd0)
      fail("activity with no lane enabled");

    // enable lanes 0 and 2 while a record is in flight
    lanes_idle = 1'b0;
    lane_en    = 4'b0101;
    repeat (6) @(negedge clk);
    if (!hold || lane_bist_sel != '0)
      fail("clear did not wait for idle lanes");
    lanes_idle = 1'b1;
    @(negedge clk);
    clear_cycles = 0;
    wait_ready();
    check_cleared(4'b0101);
    if (clear_cycles != 256)
      fail($sformatf("clear took %0d cycles", clear_cycles));
    if (lane_active != 4'b0101)
      fail($sformatf("lane_active %b after the first clear", lane_active));

    // a request during a clear waits for its end
    fill_counters();
    @(negedge clk);
    clear_cycles = 0;
    clear_request = 1'b1;
    @(negedge clk);
    clear_request = 1'b0;
    repeat (100) @(negedge clk);
    lane_en = 4'b0111;
    @(negedge clk);
    if (lane_active != 4'b0101)
      fail("new lane active before its clear");
    wait_ready();
    if (clear_cycles != 512)
      fail($sformatf("two clears took %0d cycles", clear_cycles));
    if (lane_active != 4'b0111)
      fail($sformatf("lane_active %b after the second clear", lane_active));
    for (int lane = 0; lane < LANES; lane++)
      if (lane_en[lane] && counter[lane][0][7] != 32'd0)
        fail("clear missed");

    // disabling a lane drops it at once
    lane_en = 4'b0101;
    @(negedge clk);
    @(negedge clk);
    if (lane_active != 4'b0101)
      fail("disabled lane still active");

    // memory test, with a fault in the cell list
    fork
      begin
        wait (u_mbist.pass == 4'(2 * LANES) && u_mbist.state == 2'd3 && u_mbist.element == 3'd2);
        @(negedge clk);
        u_list_store.u_list_cell.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[200][17] = 1'b0;
      end
    join_none
    for (int lane = 0; lane < LANES; lane++)
      for (int memory = 0; memory < 2; memory++)
        writes_seen[lane][memory] = '{0, 0};
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    if (!busy || done)
      fail("test did not start");
    while (!done)
      @(negedge clk);
    $display("memory test: %0d cycles, result %05h", cycles, result);
    if (cycles != 9 * 2562)
      fail($sformatf("memory test took %0d cycles", cycles));
    if (result != 18'h20800)
      fail($sformatf("result %05h, expected 20800", result));
    for (int lane = 0; lane < LANES; lane++)
      for (int memory = 0; memory < 2; memory++)
        for (int port = 0; port < 2; port++)
          if (writes_seen[lane][memory][port] != 5 * 256)
            fail($sformatf("lane %0d memory %0d port %0d: %0d writes", lane, memory, port, writes_seen[lane][memory][port]));
    if (busy || !clearing)
      fail("no clear after the memory test");
    clear_cycles = 0;
    wait_ready();
    if (clear_cycles != 256)
      fail($sformatf("clear after test took %0d cycles", clear_cycles));
    check_cleared(4'b1111);
    if (!done || result != 18'h20800)
      fail("result lost after the clear");

    // a clear with no lane takes no cycle
    lane_en = 4'b0000;
    repeat (3) @(negedge clk);
    clear_request = 1'b1;
    @(negedge clk);
    clear_request = 1'b0;
    @(negedge clk);
    if (hold)
      fail("hold with no lane to clear");

    repeat (10) @(negedge clk);
    if (errors == 0)
      $display("PASS tb_mbist");
    else
      $display("FAIL tb_mbist with %0d errors", errors);
    $finish;
  end

endmodule
