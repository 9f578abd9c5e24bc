// ===========================================================================
// tb_link_copy.sv  Unit bench for link counter copies against timeouts
// ===========================================================================

module tb_link_copy;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------

  localparam real CORE_PERIOD     = 7.142;
  localparam real CLOCK_TO_OUTPUT = 0.4;
  localparam real COPY_SPREAD     = 1.5;
  localparam real COPY_WINDOW     = CLOCK_TO_OUTPUT + COPY_SPREAD;
  localparam real FAST_PERIOD     = 10.0;
  localparam int  RATES           = 5;
  localparam real SLOW_PERIOD [RATES] = '{58.0, 64.0, 70.0, 76.0, 82.0};
  localparam real LAND_FIRST      = -3.0;
  localparam real LAND_STEP       = 0.1;
  localparam int  LAND_STEPS      = 41;
  localparam int  ANSWER_CYCLES   = 200;
  localparam int  PRINT_LIMIT     = 6;
  localparam real WATCHDOG        = 5.0e6;

  localparam logic [6:0] ADDRESS_LINK_MALFORMED = 7'h10;

  // Each counter's two values differ in many bits
  localparam logic [15:0] COUNT_BEFORE [4] = '{16'h00FF, 16'h7FFF, 16'h0FFF, 16'hFFFF};
  localparam logic [15:0] COUNT_AFTER  [4] = '{16'h0100, 16'h8000, 16'h1000, 16'h0000};

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  logic core_clk = 1'b0;

  always begin
    #(CORE_PERIOD / 2.0);
    core_clk = ~core_clk;
  end

  // The link clock can be stopped and restarted with any rate and phase.
  // It is restarted only after a stop of two periods, so the generator is
  // waiting by then.
  logic lnk_clk = 1'b0;
  bit   link_running = 1'b0;
  real  link_period = FAST_PERIOD;
  real  link_next_rise = 0.0;

  always begin
    wait (link_running);
    #(link_next_rise - $realtime);
    if (link_running) begin
      lnk_clk = 1'b1;
      link_next_rise = link_next_rise + link_period;
      #(link_period / 2.0);
      lnk_clk = 1'b0;
    end
  end

  task automatic link_start(input real period, input real first_rise);
    link_period    = period;
    link_next_rise = first_rise;
    link_running   = 1'b1;
  endtask

  task automatic link_stop();
    link_running = 1'b0;
    #(2.0 * link_period);
  endtask

  // ---------------------------------------------------------------------------
  // Units
  // ---------------------------------------------------------------------------

  logic        rst_n = 1'b0;
  logic        por_rst_n;
  logic        core_rst_n;
  logic        link_rst_n;

  logic        req_toggle = 1'b0;
  logic        req_write = 1'b0;
  logic [6:0]  req_addr = '0;
  logic [31:0] req_wdata = '0;
  logic        ack_toggle;
  logic [31:0] ack_rdata;
  logic        ctrl_core_rst;
  logic        ctrl_link_rst;
  logic        ctrl_out_clk_stop;
  logic [3:0]  lane_en;
  logic [23:0] thresh;
  logic [23:0] geom;
  logic        cmd_clear;
  logic        cmd_bist_start;

  logic        snapshot_request;
  logic        snapshot_answer;
  logic [3:0][15:0] count_gray;
  logic        copy_answer;
  logic [3:0][15:0] copy_words;
  logic        answer_seen = 1'b0;
  logic [3:0][15:0] words_seen = '0;

  reset_sync u_por_reset (
    .clk         (core_clk),
    .async_rst_n (rst_n),
    .test_mode   (1'b0),
    .test_rst_n  (rst_n),
    .rst_n       (por_rst_n)
  );

  reset_sync u_core_reset (
    .clk         (core_clk),
    .async_rst_n (rst_n),
    .test_mode   (1'b0),
    .test_rst_n  (rst_n),
    .rst_n       (core_rst_n)
  );

  reset_sync u_link_reset (
    .clk         (lnk_clk),
    .async_rst_n (rst_n),
    .test_mode   (1'b0),
    .test_rst_n  (rst_n),
    .rst_n       (link_rst_n)
  );

  regs #(.LANES(4)) u_regs (
    .clk               (core_clk),
    .por_rst_n         (por_rst_n),
    .core_rst_n        (core_rst_n),
    .scan_en           (1'b0),
    .req_toggle        (req_toggle),
    .req_write         (req_write),
    .req_addr          (req_addr),
    .req_wdata         (req_wdata),
    .ack_toggle        (ack_toggle),
    .ack_rdata         (ack_rdata),
    .ctrl_core_rst     (ctrl_core_rst),
    .ctrl_link_rst     (ctrl_link_rst),
    .ctrl_out_clk_stop (ctrl_out_clk_stop),
    .lane_en           (lane_en),
    .thresh            (thresh),
    .geom              (geom),
    .cmd_clear         (cmd_clear),
    .cmd_bist_start    (cmd_bist_start),
    .clearing          (1'b0),
    .bist_busy         (1'b0),
    .bist_done         (1'b0),
    .bist_result       (18'd0),
    .lane_active       (4'd0),
    .link_ready        (1'b1),
    .ev_record         (1'b0),
    .ev_marker         (1'b0),
    .ev_clear_drop     (1'b0),
    .ev_lost_cell      (1'b0),
    .ev_skipped_marker (1'b0),
    .ev_unit_entry     (1'b0),
    .ev_cell_entry     (1'b0),
    .ev_unmapped       (3'd0),
    .snapshot_request  (snapshot_request),
    .snapshot_answer   (answer_seen),
    .link_held         (words_seen)
  );

  link_snapshot u_snapshot (
    .clk        (lnk_clk),
    .rst_n      (link_rst_n),
    .scan_en    (1'b0),
    .request    (snapshot_request),
    .answer     (copy_answer),
    .count_gray (count_gray),
    .held       (copy_words)
  );

  // Copy as the core sees it
  // The answer toggle arrives after the clock-to-output alone and every held
  // bit after a delay of its own, spread over COPY_SPREAD, so a core edge
  // inside the spread takes some bits of the new copy and some of the old.
  always @(copy_answer)
    answer_seen <= #(CLOCK_TO_OUTPUT) copy_answer;

  for (genvar counter = 0; counter < 4; counter++) begin : g_copy_counter
    for (genvar index = 0; index < 16; index++) begin : g_copy_bit
      localparam real DELAY = CLOCK_TO_OUTPUT + COPY_SPREAD * real'((5 * index + 3 * counter) % 16) / 16.0;

      always @(copy_words[counter][index])
        words_seen[counter][index] <= #(DELAY) copy_words[counter][index];
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  int failures = 0;
  int checks = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      failures++;
      if (failures <= PRINT_LIMIT)
        $display("error: %0.3f ns: %s", $realtime, what);
      else if (failures == PRINT_LIMIT + 1)
        $display("error: further failures are counted only");
    end
  endtask

  function automatic logic [15:0] to_gray(input logic [15:0] value);
    return value ^ (value >> 1);
  endfunction

  task automatic set_counts(input bit after);
    for (int counter = 0; counter < 4; counter++)
      count_gray[counter] = to_gray(after ? COUNT_AFTER[counter] : COUNT_BEFORE[counter]);
  endtask

  // ---------------------------------------------------------------------------
  // Register reads
  // ---------------------------------------------------------------------------

  real request_time = -1.0e9;
  real take_time = -1.0e9;
  real land_time = -1.0e9;

  always @(snapshot_request) request_time = $realtime;
  always @(ack_toggle)       take_time    = $realtime;
  always @(copy_answer)      land_time    = $realtime;

  // the request words are set a nanosecond ahead of the toggle
  task automatic read_counter(input int counter, output logic [15:0] value);
    int cycles;
    req_write = 1'b0;
    req_addr  = ADDRESS_LINK_MALFORMED + 7'(counter);
    #1.0;
    req_toggle = ~req_toggle;
    cycles = 0;
    while (ack_toggle !== req_toggle && cycles < ANSWER_CYCLES) begin
      @(posedge core_clk);
      cycles++;
    end
    check(ack_toggle === req_toggle, $sformatf("no answer to a read of 0x%02h", req_addr));
    #1.0;
    check(ack_rdata[31:16] === 16'd0, $sformatf("upper half of a link counter reads %h", ack_rdata[31:16]));
    value = ack_rdata[15:0];
  endtask

  task automatic expect_counter(input int counter, input bit after, input string what);
    logic [15:0] value;
    logic [15:0] want;
    want = after ? COUNT_AFTER[counter] : COUNT_BEFORE[counter];
    read_counter(counter, value);
    check(value === want, $sformatf("%s: 0x%02h reads %h, expected %h", what, 7'h10 + counter, value, want));
  endtask

  // ---------------------------------------------------------------------------
  // Late copy against the timeout's take
  // ---------------------------------------------------------------------------

  real request_delay;
  real take_delay;
  int  trials = 0;
  int  inside_window = 0;
  int  reads_before = 0;
  int  reads_after = 0;
  int  reads_mixed = 0;

  // The read is requested just after a falling core edge, so the request
  // and timeout edges keep the offsets measured on the first timed-out
  // read. The link clock is restarted at the slow rate with the phase that
  // puts the copy's edge at the take edge plus land.
  task automatic late_copy_trial(input real period, input real land, input int counter);
    logic [15:0] value;
    real         toggle_time;
    real         take_edge;
    real         first_edge;
    real         measured;

    link_start(FAST_PERIOD, $realtime + 1.0);
    set_counts(1'b0);
    expect_counter(counter, 1'b0, "copy before the late one");
    link_stop();

    set_counts(1'b1);
    @(negedge core_clk);
    toggle_time = $realtime + 1.0;
    take_edge   = toggle_time + take_delay;
    first_edge  = take_edge + land - 2.0 * period;
    check(first_edge > toggle_time + request_delay && first_edge <= toggle_time + request_delay + period,
          $sformatf("lnk_clk %0.1f ns cannot land the copy %0.2f ns from the take", period, land));
    link_start(period, first_edge - period * $floor((first_edge - $realtime - 0.5) / period));
    read_counter(counter, value);

    trials++;
    measured = take_time - land_time;
    check(take_time > take_edge - 0.01 && take_time < take_edge + 0.01 && request_time > toggle_time,
          $sformatf("read taken at %0.3f ns, planned for %0.3f ns", take_time, take_edge));
    if (land_time > request_time && measured > CLOCK_TO_OUTPUT && measured < COPY_WINDOW)
      inside_window++;
    if (value === COUNT_BEFORE[counter])
      reads_before++;
    else if (value === COUNT_AFTER[counter])
      reads_after++;
    else begin
      reads_mixed++;
      check(1'b0, $sformatf("0x%02h reads %h, neither %h nor %h, copy landed %0.2f ns before the take (lnk_clk %0.1f ns)",
                            7'h10 + counter, value, COUNT_BEFORE[counter], COUNT_AFTER[counter], measured, period));
    end

    #(4.0 * period);
    link_stop();
    link_start(FAST_PERIOD, $realtime + 1.0);
    expect_counter(counter, 1'b1, "read after the late copy");
    link_stop();
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    #(WATCHDOG);
    $display("error: watchdog at %0.1f ns", $realtime);
    $display("BENCH FAIL");
    $fatal(1, "tb_link_copy: watchdog");
  end

  initial begin
    logic [15:0] value;
    real         toggle_time;

    set_counts(1'b0);
    link_start(FAST_PERIOD, 1.0);
    #100.3;
    rst_n = 1'b1;
    #100.0;
    expect_counter(0, 1'b0, "first read");

    // offsets of the request and the timeout's take, with lnk_clk stopped
    link_stop();
    set_counts(1'b1);
    @(negedge core_clk);
    toggle_time = $realtime + 1.0;
    read_counter(1, value);
    request_delay = request_time - toggle_time;
    take_delay    = take_time - toggle_time;
    check(value === COUNT_BEFORE[1], $sformatf("read with lnk_clk stopped returns %h, not the last copy", value));
    check(take_delay > 20.0 * CORE_PERIOD && take_delay < 30.0 * CORE_PERIOD,
          $sformatf("read with lnk_clk stopped taken %0.3f ns after the request", take_delay));
    $display("timeout: read taken %0.3f ns (%0.1f core cycles) after the core edge that requests the copy",
             take_delay - request_delay, (take_delay - request_delay) / CORE_PERIOD);
    link_start(FAST_PERIOD, $realtime + 1.0);
    #100.0;
    expect_counter(1, 1'b1, "read once lnk_clk runs");
    link_stop();

    for (int rate = 0; rate < RATES; rate++)
      for (int step = 0; step < LAND_STEPS; step++)
        late_copy_trial(SLOW_PERIOD[rate], LAND_FIRST + step * LAND_STEP, (rate * LAND_STEPS + step) % 4);

    $display("sweep: %0d timed-out reads, lnk_clk %0.1f to %0.1f ns, copy landing %0.2f to %0.2f ns from the take edge",
             trials, SLOW_PERIOD[0], SLOW_PERIOD[RATES - 1], LAND_FIRST, LAND_FIRST + (LAND_STEPS - 1) * LAND_STEP);
    $display("sweep: %0d copies landed inside the capture window of the take (%0.1f to %0.1f ns ahead of it)",
             inside_window, CLOCK_TO_OUTPUT, COPY_WINDOW);
    $display("reads: %0d returned the last copy, %0d the new copy, %0d a mix", reads_before, reads_after, reads_mixed);
    check(inside_window >= 4 * RATES, "copies landed inside the capture window");
    $display("tb_link_copy: %0d checks, %0d failures", checks, failures);
    if (failures == 0) begin
      $display("BENCH PASS");
      $finish;
    end
    $display("BENCH FAIL");
    $fatal(1, "tb_link_copy failed");
  end

endmodule
