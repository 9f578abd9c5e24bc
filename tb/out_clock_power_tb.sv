// ===========================================================================
// out_clock_power_tb.sv  Power workloads with the forwarded clock stop
// ===========================================================================

`timescale 1ns/1ps

module out_clock_power_tb;

  import bench_report::*;

  // --------------------------------------------------------------------------
  // Registers and constants
  // --------------------------------------------------------------------------
  localparam logic [6:0] REG_CTRL             = 7'h01;
  localparam logic [6:0] REG_LANE_EN          = 7'h02;
  localparam logic [6:0] REG_CMD              = 7'h03;
  localparam logic [6:0] REG_STATUS           = 7'h04;
  localparam logic [6:0] REG_THRESH           = 7'h06;
  localparam logic [6:0] REG_GEOM             = 7'h07;
  localparam logic [6:0] REG_RECORDS          = 7'h08;
  localparam logic [6:0] REG_MARKERS          = 7'h09;
  localparam logic [6:0] REG_CLEAR_DROPS      = 7'h0A;
  localparam logic [6:0] REG_LOST_CELLS       = 7'h0B;
  localparam logic [6:0] REG_SKIPPED_MARKERS  = 7'h0C;
  localparam logic [6:0] REG_UNIT_ENTRIES     = 7'h0D;
  localparam logic [6:0] REG_CELL_ENTRIES     = 7'h0E;
  localparam logic [6:0] REG_UNMAPPED         = 7'h0F;
  localparam logic [6:0] REG_LINK_MALFORMED   = 7'h10;
  localparam logic [6:0] REG_LINK_RESET_DROPS = 7'h11;
  localparam logic [6:0] REG_LINK_OVERFLOW    = 7'h12;
  localparam logic [6:0] REG_ENTRIES_SENT     = 7'h13;

  localparam logic [31:0] CTRL_OUT_CLK_STOP = 32'h0000_0004;
  localparam logic [31:0] GEOM_RESET        = 32'h0055_3F6C;
  localparam logic [31:0] GEOM_TWO_LANES    = 32'h0046_2F5D;
  localparam logic [31:0] THRESH_NO_FOLD    = 32'h00FF_FFFF;

  localparam int CORE_READY = 0;
  localparam int CLEARING   = 1;
  localparam int BIST_BUSY  = 2;

  localparam int      MAX_RECORDS    = 65536;
  localparam int      MAX_ENTRIES    = 65536;
  localparam realtime ENTRY_NS       = 80.0;
  localparam int      POSTAMBLE      = 4;
  localparam int      STREAM_RECORDS = 250;
  localparam int      STREAM_TAG     = 16'h5354;

  // A build of fewer lanes is run with +lanes=N and +cases=FOLDER, the
  // folder of its own cases.
  int         lanes      = 4;
  string      case_dir   = "tests/cases";
  logic [3:0] every_lane = 4'hF;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------
  logic        core_clk   = 1'b0;
  logic        lnk_in_clk = 1'b0;
  logic        rst_n      = 1'b1;
  logic        test_mode  = 1'b0;
  logic        scan_en    = 1'b0;
  logic [3:0]  scan_in    = 4'h0;
  logic        lnk_in_valid;
  logic        lnk_in_sop;
  logic [15:0] lnk_in_data;
  logic        lnk_out_clk;
  logic        lnk_out_valid;
  logic        lnk_out_sop;
  logic [7:0]  lnk_out_data;
  logic [3:0]  scan_out;
  logic        spi_sclk;
  logic        spi_cs_n;
  logic        spi_mosi;
  logic        spi_miso;

  zuera dut (
    .lnk_in_clk    (lnk_in_clk),
    .lnk_in_valid  (lnk_in_valid),
    .lnk_in_sop    (lnk_in_sop),
    .lnk_in_data   (lnk_in_data),
    .lnk_out_clk   (lnk_out_clk),
    .lnk_out_valid (lnk_out_valid),
    .lnk_out_sop   (lnk_out_sop),
    .lnk_out_data  (lnk_out_data),
    .core_clk      (core_clk),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .spi_sclk      (spi_sclk),
    .spi_cs_n      (spi_cs_n),
    .spi_mosi      (spi_mosi),
    .spi_miso      (spi_miso),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en)
  );

  spi_host u_spi (
    .sclk (spi_sclk),
    .cs_n (spi_cs_n),
    .mosi (spi_mosi),
    .miso (spi_miso)
  );

  link_source u_source (
    .clk   (lnk_in_clk),
    .valid (lnk_in_valid),
    .sop   (lnk_in_sop),
    .data  (lnk_in_data)
  );

  link_sink u_sink (
    .clk   (lnk_out_clk),
    .valid (lnk_out_valid),
    .sop   (lnk_out_sop),
    .data  (lnk_out_data)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  // Phases as in the top-level bench, so that the runs without the stop
  // bit give the same activity.
  real core_period = 7.142;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 7.142;
    #1.713;
    forever begin
      core_clk = 1'b1;
      #(core_period / 2.0);
      core_clk = 1'b0;
      #(core_period / 2.0);
    end
  end

  initial begin
    #4.37;
    forever begin
      lnk_in_clk = 1'b1;
      #5.0;
      lnk_in_clk = 1'b0;
      #5.0;
    end
  end

  // --------------------------------------------------------------------------
  // Watchdog
  // --------------------------------------------------------------------------
  realtime deadline = 1.0e6;

  task automatic extend_watchdog(input realtime span);
    if ($realtime + span > deadline)
      deadline = $realtime + span;
  endtask

  initial begin
    forever begin
      #1000.0;
      if ($realtime > deadline)
        fail("watchdog expired");
    end
  end

  // --------------------------------------------------------------------------
  // Port monitors
  // --------------------------------------------------------------------------
  bit      stop_clock     = 1'b0;
  bit      armed          = 1'b0;
  realtime reset_low_time = 0.0;
  longint  out_clk_edges  = 0;

  always @(posedge lnk_out_clk)
    out_clk_edges++;

  always @(posedge core_clk) begin
    if (armed) begin
      if (scan_out !== 4'h0)
        fail($sformatf("scan_out is %b outside test mode", scan_out));
      if (spi_cs_n && $realtime - u_spi.release_time > 10.0 && spi_miso !== 1'b0)
        fail($sformatf("spi_miso is %b while spi_cs_n is high", spi_miso));
      if (!rst_n && $realtime - reset_low_time > 30.0 && (lnk_out_valid !== 1'b0 || lnk_out_sop !== 1'b0))
        fail("lnk_out_valid or lnk_out_sop high while rst_n is low");
    end
  end

  // --------------------------------------------------------------------------
  // Forwarded clock
  // --------------------------------------------------------------------------
  // Each link cycle is looked at 2.5 ns after the rising lnk_in_clk. A
  // passed edge shows lnk_out_clk high, and the beat that it drives is on
  // lnk_out_valid. The next edge captures that beat.
  longint link_cycles    = 0;
  longint passed_cycles  = 0;
  int     starts_cold    = 0;
  int     run_edges      = 0;
  bit     run_from_stop  = 1'b0;
  bit     run_has_entry  = 1'b0;
  int     after_capture  = 0;
  bit     beat_driven    = 1'b0;

  always @(posedge lnk_in_clk) begin
    bit passed;
    #2.5;
    if (!armed) begin
      run_edges     = 0;
      run_from_stop = 1'b0;
      run_has_entry = 1'b0;
      beat_driven   = 1'b0;
    end else begin
      if (lnk_out_clk !== 1'b1 && !(stop_clock && lnk_out_clk === 1'b0))
        fail($sformatf("lnk_out_clk is %b 2.5 ns after a rising lnk_in_clk", lnk_out_clk));
      passed = lnk_out_clk === 1'b1;
      link_cycles++;

      if (!passed) begin
        if (beat_driven)
          fail("the edge that captures a beat of lnk_out_valid is held back");
        if (run_has_entry && after_capture < POSTAMBLE)
          fail($sformatf("lnk_out_clk stopped %0d edges after the last beat was captured, expected at least %0d",
                         after_capture, POSTAMBLE));
        run_edges     = 0;
        run_from_stop = 1'b1;
        run_has_entry = 1'b0;
        if (lnk_out_valid !== 1'b0)
          fail("lnk_out_valid driven while lnk_out_clk is stopped");
      end else begin
        passed_cycles++;
        run_edges++;
        if (beat_driven) begin
          run_has_entry = 1'b1;
          after_capture = 0;
        end else begin
          after_capture++;
        end

        // first beat of an entry that does not follow another one
        if (lnk_out_valid === 1'b1 && lnk_out_sop === 1'b1 && !beat_driven) begin
          if (run_edges < 2)
            fail($sformatf("an entry starts on edge %0d after lnk_out_clk started", run_edges));
          if (run_from_stop && !run_has_entry) begin
            if (run_edges != 2)
              fail($sformatf("an entry after a stop has %0d edges ahead of its first beat, expected 2", run_edges));
            starts_cold++;
          end
        end
      end
      beat_driven = lnk_out_valid === 1'b1;
    end
  end

  // no high phase reaches into the low phase of the link clock
  always @(negedge lnk_in_clk) begin
    #2.5;
    if (armed && lnk_out_clk !== 1'b0)
      fail($sformatf("lnk_out_clk is %b 2.5 ns after a falling lnk_in_clk", lnk_out_clk));
  end

  function automatic void clock_summary(input string what, input longint cycles, input longint edges, input int starts);
    $display("%s: lnk_out_clk passed %0d of %0d link cycles (%0.1f%%), %0d entries started after a stop",
             what, edges, cycles, cycles > 0 ? 100.0 * edges / cycles : 0.0, starts);
  endfunction

  // --------------------------------------------------------------------------
  // Register access
  // --------------------------------------------------------------------------
  logic [3:0] lane_enable = 4'h0;

  task automatic spi_write(input logic [6:0] address, input logic [31:0] value);
    logic [31:0] unused;
    u_spi.transfer(1'b1, address, value, unused);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [31:0] value);
    u_spi.transfer(1'b0, address, 32'h0, value);
  endtask

  task automatic expect_reg(input logic [6:0] address, input logic [31:0] value, input logic [31:0] mask, input string what);
    logic [31:0] got;
    spi_read(address, got);
    if ((got & mask) !== (value & mask))
      fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h (mask 0x%08h)", what, address, got, value, mask));
  endtask

  logic [31:0] counters_now    [0:127];
  logic [31:0] counters_before [0:127];

  task automatic read_counters();
    for (int address = int'(REG_RECORDS); address <= int'(REG_ENTRIES_SENT); address++)
      spi_read(7'(address), counters_now[address]);
  endtask

  task automatic mark_counters();
    read_counters();
    counters_before = counters_now;
  endtask

  function automatic logic [31:0] counter_mask(input logic [6:0] address);
    return address == REG_RECORDS || address == REG_MARKERS ? 32'hFFFF_FFFF : 32'h0000_FFFF;
  endfunction

  function automatic logic [31:0] delta(input logic [6:0] address);
    return (counters_now[address] - counters_before[address]) & counter_mask(address);
  endfunction

  task automatic expect_delta(input logic [6:0] address, input logic [31:0] value, input string what);
    if (delta(address) !== (value & counter_mask(address)))
      fail($sformatf("%s: counter 0x%02h rose by %0d, expected %0d", what, address, delta(address), value & counter_mask(address)));
  endtask

  // order of the model's counter file
  function automatic logic [6:0] model_counter(input int index);
    case (index)
      0:       return REG_RECORDS;
      1:       return REG_MARKERS;
      2:       return REG_UNIT_ENTRIES;
      3:       return REG_CELL_ENTRIES;
      4:       return REG_UNMAPPED;
      5:       return REG_LOST_CELLS;
      6:       return REG_SKIPPED_MARKERS;
      default: return REG_CLEAR_DROPS;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Reset and configuration
  // --------------------------------------------------------------------------
  task automatic chip_reset();
    longint edges;
    u_sink.cut_allowed = 1'b1;
    #0.37;
    rst_n          = 1'b0;
    reset_low_time = $realtime;
    edges          = out_clk_edges;
    repeat (12)
      @(posedge lnk_in_clk);
    #1.19;
    armed = 1'b1;
    if (out_clk_edges - edges < 8)
      fail($sformatf("lnk_out_clk gave %0d edges in 12 lnk_in_clk cycles of reset", out_clk_edges - edges));
    rst_n       = 1'b1;
    lane_enable = 4'h0;
    u_sink.armed       = 1'b1;
    u_sink.cut_allowed = 1'b0;
  endtask

  task automatic ready_step(input logic [3:0] lanes, input string what);
    logic [31:0] status;
    for (int poll = 0; poll < 100; poll++) begin
      spi_read(REG_STATUS, status);
      if (status[CORE_READY]) begin
        if (status[CLEARING] || status[BIST_BUSY])
          fail($sformatf("%s: STATUS 0x%08h has CORE_READY with CLEARING or BIST_BUSY", what, status));
        if (status[11:8] !== lanes)
          fail($sformatf("%s: STATUS 0x%08h shows active lanes %b, expected %b", what, status, status[11:8], lanes));
        return;
      end
    end
    fail($sformatf("%s: STATUS.CORE_READY not seen after 100 polls", what));
  endtask

  // The stop bit goes first, so that its frames lie ahead of the
  // configuration and outside the power window. A layout without the bit
  // reads it back as 0.
  task automatic configure_step(input logic [31:0] lanes, input logic [31:0] thresh, input logic [31:0] geom, input string what);
    if (stop_clock) begin
      spi_write(REG_CTRL, CTRL_OUT_CLK_STOP);
      expect_reg(REG_CTRL, CTRL_OUT_CLK_STOP, 32'h7, {what, ": CTRL.OUT_CLK_STOP read back, the layout may lack it"});
    end
    spi_write(REG_LANE_EN, lanes);
    spi_write(REG_THRESH, thresh);
    spi_write(REG_GEOM, geom);
    if ((lanes[3:0] & lane_enable) != 4'h0)
      spi_write(REG_CMD, 32'h1);
    lane_enable = lanes[3:0];
    ready_step(lanes[3:0], what);
  endtask

  task automatic wait_output_quiet(input realtime quiet);
    while (u_sink.mid_entry() || $realtime - u_sink.last_beat_time < quiet)
      #50.0;
  endtask

  task automatic wait_entries(input int markers, input int count);
    realtime limit;
    limit = $realtime + 20000.0 + count * 2.0 * ENTRY_NS;
    extend_watchdog(limit - $realtime + 100000.0);
    while ($realtime < limit) begin
      if (u_sink.marker_count >= markers && u_sink.entries.size() >= count && !u_sink.mid_entry())
        break;
      #100.0;
    end
    wait_output_quiet(2000.0);
  endtask

  // --------------------------------------------------------------------------
  // Records
  // --------------------------------------------------------------------------
  function automatic logic [63:0] fail_record(input logic [3:0] bank, input logic [17:0] row, input logic [9:0] column, input logic [15:0] mask);
    return {mask, 4'h0, column, row, 8'h00, bank, 4'h1};
  endfunction

  function automatic logic [63:0] marker_record(input logic [15:0] tag);
    return {tag, 44'h0, 4'h2};
  endfunction

  // Every record fails all 16 bits in its own SWD and CSL, so that no count
  // nears a threshold of 255 and each record yields one cell entry.
  function automatic logic [63:0] stream_record(input int index);
    return fail_record(4'(index % 16), 18'(index / 16) << 12, 10'((index / 16) % 32) << 5, 16'hFFFF);
  endfunction

  function automatic logic [63:0] cell_entry(input logic [63:0] record);
    return {2'b10, record[7:4], record[33:16], record[43:34], 14'h0, record[63:48]};
  endfunction

  function automatic logic [63:0] marker_entry(input logic [15:0] tag);
    return {2'b11, 6'h00, 8'h00, 16'h0000, 16'h0000, tag};
  endfunction

  // --------------------------------------------------------------------------
  // Case files
  // --------------------------------------------------------------------------
  logic [31:0] case_cfg [0:7];
  logic [79:0] case_rec [0:MAX_RECORDS-1];
  logic [63:0] case_exp [0:MAX_ENTRIES-1];
  logic [31:0] case_cnt [0:7];
  int          case_records;
  int          case_entries;
  logic [63:0] expected [$];

  function automatic void require_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      fail($sformatf("cannot open %s", path));
    $fclose(handle);
  endfunction

  task automatic load_case(input string name);
    string base;
    int    markers;
    base = {case_dir, "/", name};
    require_file({base, ".cfg.hex"});
    require_file({base, ".rec.hex"});
    require_file({base, ".exp.hex"});
    require_file({base, ".cnt.hex"});

    // unread words keep all ones, which shows a short file
    foreach (case_cfg[i])
      case_cfg[i] = '1;
    foreach (case_cnt[i])
      case_cnt[i] = '1;
    foreach (case_rec[i])
      case_rec[i] = '1;
    foreach (case_exp[i])
      case_exp[i] = '1;
    $readmemh({base, ".cfg.hex"}, case_cfg);
    $readmemh({base, ".cnt.hex"}, case_cnt);
    $readmemh({base, ".rec.hex"}, case_rec);
    $readmemh({base, ".exp.hex"}, case_exp);

    if (case_cfg[7] !== 32'h0 || case_cnt[7] === '1)
      fail($sformatf("%s: configuration or counter file is short", name));
    case_records = int'(case_cfg[3]);
    case_entries = int'(case_cfg[4]);
    if (case_cfg[6][0] !== 1'b1)
      fail($sformatf("%s: not an exact case, which this bench does not compare", name));
    if (case_records < 1 || case_records > MAX_RECORDS || case_entries > MAX_ENTRIES)
      fail($sformatf("%s: %0d records or %0d entries is outside the bench's range", name, case_records, case_entries));
    if (case_rec[case_records-1] === '1 || (case_records < MAX_RECORDS && case_rec[case_records] !== '1))
      fail($sformatf("%s: record file does not hold %0d records", name, case_records));
    if ((case_entries > 0 && case_exp[case_entries-1] === '1) || (case_entries < MAX_ENTRIES && case_exp[case_entries] !== '1))
      fail($sformatf("%s: entry file does not hold %0d entries", name, case_entries));

    markers = 0;
    for (int i = 0; i < case_records; i++)
      if (case_rec[i][3:0] == 4'h2)
        markers++;
    if (markers != int'(case_cfg[5]))
      fail($sformatf("%s: %0d marker records, the configuration file says %0d", name, markers, case_cfg[5]));

    expected.delete();
    for (int i = 0; i < case_entries; i++)
      expected.push_back(case_exp[i]);
    $display("case %s: %0d records, %0d steps, %0d entries, LANE_EN 0x%0h THRESH 0x%08h GEOM 0x%08h",
             name, case_records, case_cfg[5], case_entries, case_cfg[0], case_cfg[1], case_cfg[2]);
  endtask

  // --------------------------------------------------------------------------
  // Comparison with the model
  // --------------------------------------------------------------------------
  // Within a step, unit and cell entries may interleave freely.
  function automatic void compare_steps(input string what, input entry_steps want, input entry_steps got);
    if (got.steps() != want.steps())
      fail($sformatf("%s: %0d steps received, %0d expected", what, got.steps(), want.steps()));
    for (int step = 0; step < want.steps(); step++) begin
      if (got.unit_count[step] != want.unit_count[step] || got.cell_count[step] != want.cell_count[step])
        fail($sformatf("%s: step %0d has %0d unit and %0d cell entries, expected %0d and %0d", what, step,
                       got.unit_count[step], got.cell_count[step], want.unit_count[step], want.cell_count[step]));
      for (int i = 0; i < want.unit_count[step]; i++)
        if (got.unit_at(step, i) !== want.unit_at(step, i))
          fail($sformatf("%s: step %0d unit entry %0d is 0x%016h, expected 0x%016h", what, step, i,
                         got.unit_at(step, i), want.unit_at(step, i)));
      for (int i = 0; i < want.cell_count[step]; i++)
        if (got.cell_at(step, i) !== want.cell_at(step, i))
          fail($sformatf("%s: step %0d cell entry %0d is 0x%016h, expected 0x%016h", what, step, i,
                         got.cell_at(step, i), want.cell_at(step, i)));
      if (got.has_marker[step] != want.has_marker[step] || got.marker[step] !== want.marker[step])
        fail($sformatf("%s: step %0d marker is 0x%016h, expected 0x%016h", what, step, got.marker[step], want.marker[step]));
    end
  endfunction

  task automatic check_link_counters(input string what, input int received);
    expect_delta(REG_LINK_MALFORMED, 0, what);
    expect_delta(REG_LINK_RESET_DROPS, 0, what);
    expect_delta(REG_LINK_OVERFLOW, 0, what);
    expect_delta(REG_ENTRIES_SENT, 32'(received), what);
  endtask

  // the clock must have stopped between the entries of a sparse run
  task automatic check_sparse_clock(input string what, input longint cycles, input longint edges, input int starts, input int entries);
    clock_summary(what, cycles, edges, starts);
    if (stop_clock) begin
      if (starts == 0 && entries > 0)
        fail($sformatf("%s: no entry started after a stop of lnk_out_clk", what));
      if (edges > 16 * (entries + 1))
        fail($sformatf("%s: lnk_out_clk passed %0d edges for %0d entries with CTRL.OUT_CLK_STOP set", what, edges, entries));
    end else if (edges != cycles) begin
      fail($sformatf("%s: lnk_out_clk passed %0d of %0d link cycles with CTRL.OUT_CLK_STOP clear", what, edges, cycles));
    end
  endtask

  // --------------------------------------------------------------------------
  // Runs
  // --------------------------------------------------------------------------
  // Workload and x4: the top-level bench's case run, with the same frames
  // and record timing.
  task automatic run_case(input string name);
    entry_steps want;
    entry_steps got;
    longint     cycles;
    longint     edges;
    int         starts;

    chip_reset();
    load_case(name);
    extend_watchdog(300000.0 + case_records * 400.0 + case_entries * 2.0 * ENTRY_NS);
    configure_step(case_cfg[0], case_cfg[1], case_cfg[2], name);
    wait_output_quiet(1000.0);
    mark_counters();
    u_sink.clear();
    u_source.clear_stats();

    cycles = link_cycles;
    edges  = passed_cycles;
    starts = starts_cold;
    for (int i = 0; i < case_records; i++)
      u_source.push_record(int'(case_rec[i][79:64]), case_rec[i][63:0]);
    u_source.wait_idle();
    want = new();
    want.build(expected);
    wait_entries(want.markers(), case_entries);
    check_sparse_clock(name, link_cycles - cycles, passed_cycles - edges, starts_cold - starts, u_sink.entries.size());
    read_counters();

    got = new();
    got.build(u_sink.entries);
    $display("case %s: %0d entries received (%0d markers), %0d expected", name, u_sink.entries.size(), got.markers(), case_entries);
    if (u_source.records_sent != case_records)
      fail($sformatf("%s: %0d records sent of %0d", name, u_source.records_sent, case_records));
    compare_steps(name, want, got);
    for (int i = 0; i < 8; i++)
      expect_delta(model_counter(i), case_cnt[i], name);
    check_link_counters(name, u_sink.entries.size());
    $display("case %s: passed", name);
  endtask

  task automatic test_idle();
    longint cycles;
    longint edges;
    longint beats;

    chip_reset();
    load_case("workload");
    if (case_cfg[0][3:0] !== every_lane)
      fail("idle: the workload configuration does not enable all lanes");
    configure_step(case_cfg[0], case_cfg[1], case_cfg[2], "idle");
    beats  = u_sink.beat_count;
    cycles = link_cycles;
    edges  = passed_cycles;
    #30000.0;
    clock_summary("idle", link_cycles - cycles, passed_cycles - edges, 0);
    if (stop_clock ? passed_cycles != edges : passed_cycles - edges != link_cycles - cycles)
      fail($sformatf("idle: lnk_out_clk passed %0d of %0d link cycles with CTRL.OUT_CLK_STOP %s",
                     passed_cycles - edges, link_cycles - cycles, stop_clock ? "set" : "clear"));
    if (u_sink.beat_count != beats)
      fail($sformatf("idle: %0d output beats with no records", u_sink.beat_count - beats));
    for (int address = int'(REG_RECORDS); address <= int'(REG_ENTRIES_SENT); address++)
      expect_reg(7'(address), 32'h0, 32'hFFFF_FFFF, "idle: counter");
    expect_reg(REG_STATUS, {20'h0, every_lane, 8'h21}, 32'h0000_0F3F, "idle: STATUS");
    if (u_sink.beat_count != beats)
      fail($sformatf("idle: %0d output beats with no records", u_sink.beat_count - beats));
  endtask

  // Cell entries at the record rate, twice what the link carries, so that
  // the link sends back to back from the first entry to the last. At two
  // lanes each nibble has half the counters, and the four-lane geometry
  // would leave 488 of the stream's nibble records unmapped, so the two-lane
  // reset geometry is written there.
  task automatic test_stream();
    logic [63:0] want [$];
    longint      cycles;
    longint      edges;
    int          starts;
    realtime     first_record;
    realtime     gap;

    chip_reset();
    extend_watchdog(200000.0);
    configure_step({28'h0, every_lane}, THRESH_NO_FOLD, lanes == 2 ? GEOM_TWO_LANES : GEOM_RESET, "stream");
    wait_output_quiet(1000.0);
    mark_counters();
    u_sink.clear();
    u_source.clear_stats();

    cycles = link_cycles;
    edges  = passed_cycles;
    starts = starts_cold;
    for (int i = 0; i < STREAM_RECORDS; i++) begin
      u_source.push_record(0, stream_record(i));
      want.push_back(cell_entry(stream_record(i)));
    end
    u_source.push_record(0, marker_record(16'(STREAM_TAG)));
    want.push_back(marker_entry(16'(STREAM_TAG)));
    u_source.wait_idle();
    first_record = u_source.record_end_times[0];
    wait_entries(1, want.size());
    clock_summary("stream", link_cycles - cycles, passed_cycles - edges, starts_cold - starts);
    read_counters();

    if (u_sink.entries.size() != want.size())
      fail($sformatf("stream: %0d entries received, expected %0d", u_sink.entries.size(), want.size()));
    foreach (want[i])
      if (u_sink.entries[i] !== want[i])
        fail($sformatf("stream: entry %0d is %s 0x%016h, expected 0x%016h", i, kind_name(u_sink.entries[i]), u_sink.entries[i], want[i]));

    // every cell entry follows the one before without an idle link cycle
    for (int i = 1; i < STREAM_RECORDS; i++) begin
      gap = u_sink.entry_times[i] - u_sink.entry_times[i - 1];
      if (gap < ENTRY_NS - 0.5 || gap > ENTRY_NS + 0.5)
        fail($sformatf("stream: cell entry %0d ends %0.1f ns after the one before, not %0.1f ns", i, gap, ENTRY_NS));
    end
    $display("stream: %0d records, first cell entry complete %0.1f ns after the first record, %0d entries back to back until %0.1f ns",
             STREAM_RECORDS, u_sink.entry_times[0] - first_record, STREAM_RECORDS, u_sink.entry_times[STREAM_RECORDS - 1]);
    if (u_sink.entry_times[STREAM_RECORDS - 1] < u_source.record_end_times[STREAM_RECORDS])
      fail("stream: the link ran dry before the last record arrived");

    expect_delta(REG_RECORDS, STREAM_RECORDS, "stream");
    expect_delta(REG_MARKERS, 1, "stream");
    expect_delta(REG_CELL_ENTRIES, STREAM_RECORDS, "stream");
    expect_delta(REG_UNIT_ENTRIES, 0, "stream");
    expect_delta(REG_LOST_CELLS, 0, "stream");
    expect_delta(REG_UNMAPPED, 0, "stream");
    expect_delta(REG_SKIPPED_MARKERS, 0, "stream");
    expect_delta(REG_CLEAR_DROPS, 0, "stream");
    check_link_counters("stream", want.size());
    $display("stream: passed");
  endtask

  // --------------------------------------------------------------------------
  // Run selection
  // --------------------------------------------------------------------------
  task automatic run_test(input string name);
    $display("test %s%s", name, stop_clock ? " with CTRL.OUT_CLK_STOP set" : "");
    case (name)
      "workload", "x4": run_case(name);
      "idle":           test_idle();
      "stream":         test_stream();
      default:          fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // +test takes one name or several joined by commas, and +out_clk_stop
  // sets CTRL.OUT_CLK_STOP in each configuration
  initial begin
    string list;
    string name;
    stop_clock = $test$plusargs("out_clk_stop");
    void'($value$plusargs("lanes=%d", lanes));
    void'($value$plusargs("cases=%s", case_dir));
    every_lane = 4'((1 << lanes) - 1);
    if (!$value$plusargs("test=%s", list))
      list = "workload";
    name = "";
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        if (name.len() > 0)
          run_test(name);
        name = "";
      end else begin
        name = {name, string'(list[i])};
      end
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
