// ===========================================================================
// zuera_two_lane_tb.sv  Self-checking testbench of the two-lane build
// ===========================================================================

`timescale 1ns/1ps

module zuera_two_lane_tb;

  import bench_report::*;

  // --------------------------------------------------------------------------
  // Registers and constants
  // --------------------------------------------------------------------------
  localparam logic [6:0] REG_ID               = 7'h00;
  localparam logic [6:0] REG_CTRL             = 7'h01;
  localparam logic [6:0] REG_LANE_EN          = 7'h02;
  localparam logic [6:0] REG_CMD              = 7'h03;
  localparam logic [6:0] REG_STATUS           = 7'h04;
  localparam logic [6:0] REG_BIST_RESULT      = 7'h05;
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

  localparam logic [31:0] ID_VALUE     = 32'h5A52_0002;
  localparam logic [31:0] THRESH_RESET = 32'h0004_0808;
  localparam logic [31:0] GEOM_RESET   = 32'h0046_2F5D;

  localparam int CORE_READY = 0;
  localparam int CLEARING   = 1;
  localparam int BIST_BUSY  = 2;
  localparam int BIST_DONE  = 3;
  localparam int BIST_FAIL  = 4;
  localparam int LINK_READY = 5;

  localparam logic [3:0] LANE_BITS = 4'h3;

  localparam int      MAX_RECORDS  = 65536;
  localparam int      MAX_ENTRIES  = 65536;
  localparam int      BIST_CYCLES  = 12810;
  localparam realtime ENTRY_NS     = 80.0;
  localparam string   SHORT_CASE   = "forward";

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
  // Output monitors
  // --------------------------------------------------------------------------
  bit      armed          = 1'b0;
  realtime reset_low_time = 0.0;
  longint  out_clk_edges  = 0;

  always @(posedge lnk_out_clk)
    out_clk_edges++;

  // forwarded clock, not inverted
  always @(posedge lnk_in_clk) begin
    #2.5;
    if (armed && lnk_out_clk !== 1'b1)
      fail($sformatf("lnk_out_clk is %b 2.5 ns after a rising lnk_in_clk", lnk_out_clk));
  end

  always @(negedge lnk_in_clk) begin
    #2.5;
    if (armed && lnk_out_clk !== 1'b0)
      fail($sformatf("lnk_out_clk is %b 2.5 ns after a falling lnk_in_clk", lnk_out_clk));
  end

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

  task automatic register_step(input logic [6:0] address, input logic [31:0] value, input logic [31:0] mask, input string what);
    logic [31:0] got;
    spi_read(address, got);
    if ((got & mask) !== (value & mask))
      fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h (mask 0x%08h)", what, address, got, value, mask));
  endtask

  task automatic expect_status(input logic [11:0] value, input logic [11:0] mask, input string what);
    expect_reg(REG_STATUS, {20'h0, value}, {20'h0, mask}, what);
  endtask

  function automatic string reg_name(input logic [6:0] address);
    case (address)
      REG_RECORDS:          return "RECORDS";
      REG_MARKERS:          return "MARKERS";
      REG_CLEAR_DROPS:      return "CLEAR_DROPS";
      REG_LOST_CELLS:       return "LOST_CELLS";
      REG_SKIPPED_MARKERS:  return "SKIPPED_MARKERS";
      REG_UNIT_ENTRIES:     return "UNIT_ENTRIES";
      REG_CELL_ENTRIES:     return "CELL_ENTRIES";
      REG_UNMAPPED:         return "UNMAPPED";
      REG_LINK_MALFORMED:   return "LINK_MALFORMED";
      REG_LINK_RESET_DROPS: return "LINK_RESET_DROPS";
      REG_LINK_OVERFLOW:    return "LINK_OVERFLOW";
      REG_ENTRIES_SENT:     return "ENTRIES_SENT";
      default:              return $sformatf("0x%02h", address);
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Status counters
  // --------------------------------------------------------------------------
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
      fail($sformatf("%s: %s rose by %0d, expected %0d", what, reg_name(address), delta(address), value & counter_mask(address)));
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

  // A clear runs for newly enabled lanes, CMD.CLEAR covers lanes that stay enabled.
  // LANE_EN bits 2 and 3 have no lane and read 0.
  task automatic configure_step(input logic [31:0] lanes, input logic [31:0] thresh, input logic [31:0] geom, input string what);
    spi_write(REG_LANE_EN, lanes);
    spi_write(REG_THRESH, thresh);
    spi_write(REG_GEOM, geom);
    if ((lanes[3:0] & lane_enable) != 4'h0)
      spi_write(REG_CMD, 32'h1);
    lane_enable = lanes[3:0] & LANE_BITS;
    ready_step(lane_enable, what);
  endtask

  task automatic wait_output_quiet(input realtime quiet);
    while (u_sink.mid_entry() || $realtime - u_sink.last_beat_time < quiet)
      #50.0;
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

  logic [31:0] traffic_state = 32'h1D87_2A55;
  int          traffic_index = 0;

  function automatic logic [31:0] traffic_random();
    traffic_state ^= traffic_state << 13;
    traffic_state ^= traffic_state >> 17;
    traffic_state ^= traffic_state << 5;
    return traffic_state;
  endfunction

  // random fails with a marker every 32 records, paced to the output rate
  task automatic push_traffic(input int count, input int idle_cycles);
    logic [31:0] address;
    logic [31:0] mask;
    for (int i = 0; i < count; i++) begin
      traffic_index++;
      address = traffic_random();
      mask    = traffic_random();
      if (traffic_index % 32 == 0)
        u_source.push_record(idle_cycles, marker_record(16'(traffic_index / 32)));
      else
        u_source.push_record(idle_cycles, fail_record(address[3:0], address[21:4], address[31:22], mask[15:0] | 16'h0001));
    end
  endtask

  // --------------------------------------------------------------------------
  // Case files
  // --------------------------------------------------------------------------
  logic [31:0] case_cfg [0:7];
  logic [79:0] case_rec [0:MAX_RECORDS-1];
  logic [63:0] case_exp [0:MAX_ENTRIES-1];
  logic [31:0] case_cnt [0:7];
  int          case_records;
  int          case_entries;
  bit          case_exact;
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
    string rule;
    int    markers;
    base = {"tests/cases/two_lane/", name};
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
    case_exact   = case_cfg[6][0];
    if (case_records < 1 || case_records > MAX_RECORDS)
      fail($sformatf("%s: %0d records is outside the bench's range", name, case_records));
    if (case_entries > MAX_ENTRIES)
      fail($sformatf("%s: %0d entries is outside the bench's range", name, case_entries));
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
    rule = case_exact ? "exact" : "overflow";
    $display("case %s: %0d records, %0d steps, %0d entries, %s comparison, LANE_EN 0x%0h THRESH 0x%08h GEOM 0x%08h",
             name, case_records, case_cfg[5], case_entries, rule, case_cfg[0], case_cfg[1], case_cfg[2]);
  endtask

  // --------------------------------------------------------------------------
  // Comparison with the model
  // --------------------------------------------------------------------------
  function automatic string entry_text(input logic [63:0] entry);
    return $sformatf("%s 0x%016h", kind_name(entry), entry);
  endfunction

  function automatic void compare_list(input string what, input int step, input string kind,
                                       input entry_steps want, input entry_steps got, input bit units);
    int want_count;
    int got_count;
    logic [63:0] want_entry;
    logic [63:0] got_entry;
    want_count = units ? want.unit_count[step] : want.cell_count[step];
    got_count  = units ? got.unit_count[step]  : got.cell_count[step];
    for (int i = 0; i < want_count || i < got_count; i++) begin
      if (i >= got_count)
        fail($sformatf("%s: step %0d lacks %s entry %0d (%0d of %0d received), expected %s",
                       what, step, kind, i, got_count, want_count, entry_text(units ? want.unit_at(step, i) : want.cell_at(step, i))));
      if (i >= want_count)
        fail($sformatf("%s: step %0d has extra %s entry %0d: %s",
                       what, step, kind, i, entry_text(units ? got.unit_at(step, i) : got.cell_at(step, i))));
      want_entry = units ? want.unit_at(step, i) : want.cell_at(step, i);
      got_entry  = units ? got.unit_at(step, i)  : got.cell_at(step, i);
      if (got_entry !== want_entry)
        fail($sformatf("%s: step %0d %s entry %0d is %s, expected %s",
                       what, step, kind, i, entry_text(got_entry), entry_text(want_entry)));
    end
  endfunction

  function automatic void compare_steps(input string what, input entry_steps want, input entry_steps got);
    for (int step = 0; step < want.steps() || step < got.steps(); step++) begin
      if (step >= got.steps())
        fail($sformatf("%s: %0d steps received, %0d expected", what, got.steps(), want.steps()));
      if (step >= want.steps())
        fail($sformatf("%s: unexpected step %0d with %0d unit and %0d cell entries", what, step, got.unit_count[step], got.cell_count[step]));
      compare_list(what, step, "unit", want, got, 1'b1);
      compare_list(what, step, "cell", want, got, 1'b0);
      if (want.has_marker[step] != got.has_marker[step])
        fail($sformatf("%s: step %0d %s a marker entry", what, step, got.has_marker[step] ? "has an unexpected" : "lacks"));
      if (want.has_marker[step] && got.marker[step] !== want.marker[step])
        fail($sformatf("%s: step %0d marker is %s, expected %s", what, step, entry_text(got.marker[step]), entry_text(want.marker[step])));
    end
  endfunction

  // Overflow cases keep every unit entry and may lose cell entries, which the markers count.
  function automatic void compare_overflow(input string what, input entry_steps want, input entry_steps got, output longint lost_total);
    int position;
    logic [63:0] mark;
    lost_total = 0;
    for (int step = 0; step < want.steps() || step < got.steps(); step++) begin
      if (step >= got.steps())
        fail($sformatf("%s: %0d steps received, %0d expected", what, got.steps(), want.steps()));
      if (step >= want.steps())
        fail($sformatf("%s: unexpected step %0d", what, step));
      compare_list(what, step, "unit", want, got, 1'b1);
      position = 0;
      for (int i = 0; i < got.cell_count[step]; i++) begin
        while (position < want.cell_count[step] && want.cell_at(step, position) !== got.cell_at(step, i))
          position++;
        if (position >= want.cell_count[step])
          fail($sformatf("%s: step %0d cell entry %0d %s is not in the model's step in order", what, step, i, entry_text(got.cell_at(step, i))));
        position++;
      end
      if (want.has_marker[step] != got.has_marker[step])
        fail($sformatf("%s: step %0d %s a marker entry", what, step, got.has_marker[step] ? "has an unexpected" : "lacks"));
      if (want.has_marker[step]) begin
        mark = got.marker[step];
        if (mark[15:0] !== want.marker[step][15:0] || mark[55:48] !== want.marker[step][55:48])
          fail($sformatf("%s: step %0d marker is %s, expected tag and skip count of %s", what, step, entry_text(mark), entry_text(want.marker[step])));
        if (int'(mark[47:32]) + got.cell_count[step] != want.cell_count[step])
          fail($sformatf("%s: step %0d received %0d cell entries and reports %0d lost, the model has %0d",
                         what, step, got.cell_count[step], mark[47:32], want.cell_count[step]));
        lost_total += longint'(mark[47:32]);
      end
    end
  endfunction

  // A link reset may lose a few entries, and the rest must follow the model in order.
  function automatic void match_lossy(input entry_steps want, input logic [63:0] got [$], output int missing, output int unexpected, output string first_unexpected);
    int  step;
    int  next_unit;
    int  next_cell;
    bit  found;
    missing          = 0;
    unexpected       = 0;
    first_unexpected = "";
    step             = 0;
    next_unit        = 0;
    next_cell        = 0;
    foreach (got[g]) begin
      found = 1'b0;
      while (!found && step < want.steps()) begin
        case (got[g][63:62])
          2'd1:
            for (int i = next_unit; i < want.unit_count[step]; i++)
              if (!found && want.unit_at(step, i) === got[g]) begin
                missing   += i - next_unit;
                next_unit  = i + 1;
                found      = 1'b1;
              end
          2'd2:
            for (int i = next_cell; i < want.cell_count[step]; i++)
              if (!found && want.cell_at(step, i) === got[g]) begin
                missing   += i - next_cell;
                next_cell  = i + 1;
                found      = 1'b1;
              end
          default:
            if (want.has_marker[step] && want.marker[step] === got[g]) begin
              missing  += want.unit_count[step] - next_unit + want.cell_count[step] - next_cell;
              step++;
              next_unit = 0;
              next_cell = 0;
              found     = 1'b1;
            end
        endcase
        if (!found) begin
          missing  += want.unit_count[step] - next_unit + want.cell_count[step] - next_cell + int'(want.has_marker[step]);
          step++;
          next_unit = 0;
          next_cell = 0;
        end
      end
      if (!found) begin
        if (unexpected == 0)
          first_unexpected = $sformatf("entry %0d %s", g, entry_text(got[g]));
        unexpected++;
      end
    end
    if (step < want.steps()) begin
      missing += want.unit_count[step] - next_unit + want.cell_count[step] - next_cell + int'(want.has_marker[step]);
      for (int s = step + 1; s < want.steps(); s++)
        missing += want.unit_count[s] + want.cell_count[s] + int'(want.has_marker[s]);
    end
  endfunction

  // --------------------------------------------------------------------------
  // One case: configure, send, collect and compare
  // --------------------------------------------------------------------------
  task automatic send_records(input int first, input int last);
    for (int i = first; i < last; i++)
      u_source.push_record(int'(case_rec[i][79:64]), case_rec[i][63:0]);
  endtask

  task automatic wait_entries(input int markers, input int count, input bit exact);
    realtime limit;
    limit = $realtime + 20000.0 + count * 2.0 * ENTRY_NS;
    extend_watchdog(limit - $realtime + 100000.0);
    while ($realtime < limit) begin
      if (u_sink.marker_count >= markers && (!exact || u_sink.entries.size() >= count) && !u_sink.mid_entry())
        break;
      #100.0;
    end
    wait_output_quiet(2000.0);
  endtask

  // A case at reset values writes LANE_EN alone and leaves THRESH and GEOM as
  // rst_n set them.
  task automatic prepare_case(input string name, input bit at_reset = 1'b0);
    realtime span;
    load_case(name);
    span = 300000.0 + case_records * 400.0 + case_entries * 2.0 * ENTRY_NS;
    extend_watchdog(span);
    if (at_reset) begin
      if (case_cfg[1] !== THRESH_RESET || case_cfg[2] !== GEOM_RESET)
        fail($sformatf("%s: the case takes THRESH 0x%08h and GEOM 0x%08h, not the reset values", name, case_cfg[1], case_cfg[2]));
      spi_write(REG_LANE_EN, case_cfg[0]);
      lane_enable = case_cfg[0][3:0] & LANE_BITS;
      ready_step(lane_enable, name);
    end else begin
      configure_step(case_cfg[0], case_cfg[1], case_cfg[2], name);
    end
    wait_output_quiet(1000.0);
    mark_counters();
    u_sink.clear();
    u_source.clear_stats();
  endtask

  task automatic check_core_counters(input string name);
    for (int i = 0; i < 8; i++)
      expect_delta(model_counter(i), case_cnt[i], name);
  endtask

  task automatic case_step(input string name, input bit figures, input bit at_reset);
    entry_steps  want;
    entry_steps  got;
    logic [63:0] received [$];
    longint      lost_total;
    int          missing;
    int          unexpected;
    string       first_unexpected;
    longint      dropped;
    longint      taken;
    real         cycles_per_record;

    prepare_case(name, at_reset);
    send_records(0, case_records);
    u_source.wait_idle();
    want = new();
    want.build(expected);
    wait_entries(want.markers(), case_entries, case_exact);
    read_counters();

    received = u_sink.entries;
    got      = new();
    got.build(received);
    $display("case %s: %0d entries received (%0d markers), %0d expected",
             name, received.size(), got.markers(), case_entries);

    if (figures) begin
      match_lossy(want, received, missing, unexpected, first_unexpected);
      taken   = longint'(delta(REG_RECORDS)) + longint'(delta(REG_MARKERS));
      dropped = longint'(delta(REG_LINK_RESET_DROPS)) + longint'(delta(REG_LINK_OVERFLOW))
              + longint'(delta(REG_LINK_MALFORMED)) + longint'(delta(REG_CLEAR_DROPS));
      if (longint'(u_source.records_sent) > taken)
        dropped += longint'(u_source.records_sent) - taken;
      cycles_per_record = real'(u_source.last_end_cycle - u_source.first_beat_cycle + 1) / real'(u_source.records_sent);
      $display("FIGURE dropped_records %0d", dropped);
      $display("FIGURE lost_entries %0d", delta(REG_LOST_CELLS) + missing);
      $display("FIGURE link_cycles_per_record %0.3f", cycles_per_record);
    end

    // nothing unmapped or lost at the reset geometry
    if (at_reset) begin
      match_lossy(want, received, missing, unexpected, first_unexpected);
      $display("case %s: LOST_CELLS rose by %0d, UNMAPPED by %0d, %0d model entries missing, %0d received entries not in the model",
               name, delta(REG_LOST_CELLS), delta(REG_UNMAPPED), missing, unexpected);
      if (delta(REG_LOST_CELLS) != 0 || missing != 0 || delta(REG_UNMAPPED) != 0)
        fail($sformatf("%s: %0d cell entries lost, %0d model entries missing and %0d nibble records unmapped at the reset values of THRESH and GEOM",
                       name, delta(REG_LOST_CELLS), missing, delta(REG_UNMAPPED)));
      register_step(REG_GEOM, GEOM_RESET, 32'hFFFF_FFFF, {name, ": GEOM after the case"});
    end

    if (u_source.records_sent != case_records)
      fail($sformatf("%s: %0d records sent of %0d", name, u_source.records_sent, case_records));

    if (case_exact) begin
      compare_steps(name, want, got);
      check_core_counters(name);
    end else begin
      compare_overflow(name, want, got, lost_total);
      expect_delta(REG_LOST_CELLS, 32'(lost_total), {name, " (sum of marker lost counts)"});
      expect_delta(REG_CELL_ENTRIES, case_cnt[3] - 32'(lost_total), {name, " (model cells less lost)"});
      for (int i = 0; i < 8; i++)
        if (i != 3 && i != 5)
          expect_delta(model_counter(i), case_cnt[i], name);
    end
    expect_delta(REG_LINK_MALFORMED, 0, name);
    expect_delta(REG_LINK_RESET_DROPS, 0, name);
    expect_delta(REG_LINK_OVERFLOW, 0, name);
    expect_delta(REG_ENTRIES_SENT, 32'(received.size()), name);
    $display("case %s: passed", name);
  endtask

  // --------------------------------------------------------------------------
  // Unit room: no fail vanishes while folds are refused
  // --------------------------------------------------------------------------
  localparam int SWD_COUNT    = 512;
  localparam int CSL_COUNT    = 384;
  localparam int STRIPE_COUNT = 64;

  int          swd_listed    [0:3][0:SWD_COUNT-1];
  int          csl_listed    [0:3][0:CSL_COUNT-1];
  int          stripe_listed [0:3][0:STRIPE_COUNT-1];
  bit          places_hit    [logic [63:0]];
  logic [15:0] record_bits   [logic [63:0]];
  int          record_hits   [logic [63:0]];
  logic [15:0] cell_bits     [logic [63:0]];
  int          cell_hits     [logic [63:0]];

  // mapper rules on GEOM, exact before the range check
  function automatic bit map_place(input logic [31:0] geom, input logic [3:0] bank, input logic [17:0] row,
                                   input logic [9:0] column, output int swd, output int csl, output int stripe);
    int mat;
    swd    = (int'(bank) << geom[7:4]) | ((int'(row) >> geom[3:0]) & ((1 << geom[7:4]) - 1));
    mat    = int'(row) >> geom[11:8];
    stripe = (int'(bank) << geom[15:12]) | ((mat + int'(column[0])) & ((1 << geom[15:12]) - 1));
    csl    = (int'(bank) << geom[23:20]) | ((int'(column) >> geom[19:16]) & ((1 << geom[23:20]) - 1));
    return swd < SWD_COUNT && csl < CSL_COUNT && stripe < STRIPE_COUNT;
  endfunction

  function automatic logic [63:0] place_key(input int step, input int nibble, input int swd, input int csl,
                                            input int stripe, input logic [3:0] bank);
    return {15'h0, 16'(step), 2'(nibble), 10'(swd), 10'(csl), 7'(stripe), bank};
  endfunction

  function automatic logic [63:0] cell_key(input int step, input logic [3:0] bank, input logic [17:0] row, input logic [9:0] column);
    return {16'h0, 16'(step), bank, row, column};
  endfunction

  // earliest step that listed one of the nibble's structures, or -1
  function automatic int listed_step(input int nibble, input int swd, input int csl, input int stripe);
    int first;
    first = swd_listed[nibble][swd];
    if (csl_listed[nibble][csl] >= 0 && (first < 0 || csl_listed[nibble][csl] < first))
      first = csl_listed[nibble][csl];
    if (stripe_listed[nibble][stripe] >= 0 && (first < 0 || stripe_listed[nibble][stripe] < first))
      first = stripe_listed[nibble][stripe];
    return first;
  endfunction

  task automatic unit_room_step(input string name);
    entry_steps  want;
    entry_steps  got;
    logic [63:0] received [$];
    logic [63:0] entry;
    logic [63:0] record;
    logic [63:0] key;
    logic [31:0] geom;
    logic [3:0]  nibble_mask;
    logic [3:0]  missing;
    int          step;
    int          nibble;
    int          swd;
    int          csl;
    int          stripe;
    int          first;
    int          units;
    int          cells;
    int          lost_total;
    int          unaccounted;
    int          residual_nibbles;
    string       first_unaccounted;

    prepare_case(name);
    send_records(0, case_records);
    u_source.wait_idle();
    want = new();
    want.build(expected);
    wait_entries(want.markers(), case_entries, 1'b0);
    read_counters();
    if (u_source.records_sent != case_records)
      fail($sformatf("%s: %0d records sent of %0d", name, u_source.records_sent, case_records));

    received = u_sink.entries;
    got      = new();
    got.build(received);
    geom     = case_cfg[2];
    if (got.steps() != want.steps() || got.markers() != want.markers())
      fail($sformatf("%s: %0d steps and %0d marker entries received, expected %0d and %0d",
                     name, got.steps(), got.markers(), want.steps(), want.markers()));

    // places reached and addresses failed, per step
    places_hit.delete();
    record_bits.delete();
    record_hits.delete();
    cell_bits.delete();
    cell_hits.delete();
    step = 0;
    for (int r = 0; r < case_records; r++) begin
      record = case_rec[r][63:0];
      if (record[3:0] == 4'h2) begin
        step++;
        continue;
      end
      key = cell_key(step, record[7:4], record[33:16], record[43:34]);
      record_bits[key] = (record_bits.exists(key) ? record_bits[key] : 16'h0) | record[63:48];
      record_hits[key] = (record_hits.exists(key) ? record_hits[key] : 0) + 1;
      for (nibble = 0; nibble < 4; nibble++)
        if (record[48 + 4*nibble +: 4] != 4'h0 && map_place(geom, record[7:4], record[33:16], record[43:34], swd, csl, stripe))
          places_hit[place_key(step, nibble, swd, csl, stripe, record[7:4])] = 1'b1;
    end

    // unit entries: reached places, each structure listed once
    foreach (swd_listed[n, i])
      swd_listed[n][i] = -1;
    foreach (csl_listed[n, i])
      csl_listed[n][i] = -1;
    foreach (stripe_listed[n, i])
      stripe_listed[n][i] = -1;
    units = 0;
    for (step = 0; step < got.steps(); step++)
      for (int i = 0; i < got.unit_count[step]; i++) begin
        entry  = got.unit_at(step, i);
        nibble = int'(entry[61:60]);
        swd    = int'(entry[56:47]);
        csl    = int'(entry[46:37]);
        stripe = int'(entry[36:30]);
        if (!places_hit.exists(place_key(step, nibble, swd, csl, stripe, entry[29:26])))
          fail($sformatf("%s: step %0d unit entry %0d %s lists a place that no fail of the step reached", name, step, i, entry_text(entry)));
        if (entry[57]) begin
          if (swd_listed[nibble][swd] >= 0)
            fail($sformatf("%s: step %0d unit entry %0d %s lists nibble %0d SWD %0d again", name, step, i, entry_text(entry), nibble, swd));
          swd_listed[nibble][swd] = step;
        end
        if (entry[58]) begin
          if (csl_listed[nibble][csl] >= 0)
            fail($sformatf("%s: step %0d unit entry %0d %s lists nibble %0d CSL %0d again", name, step, i, entry_text(entry), nibble, csl));
          csl_listed[nibble][csl] = step;
        end
        if (entry[59]) begin
          if (stripe_listed[nibble][stripe] >= 0)
            fail($sformatf("%s: step %0d unit entry %0d %s lists nibble %0d stripe %0d again", name, step, i, entry_text(entry), nibble, stripe));
          stripe_listed[nibble][stripe] = step;
        end
        units++;
      end

    // cell entries: failed bits of the step, none under a unit listed before the step
    cells = 0;
    for (step = 0; step < got.steps(); step++)
      for (int i = 0; i < got.cell_count[step]; i++) begin
        entry = got.cell_at(step, i);
        key   = cell_key(step, entry[61:58], entry[57:40], entry[39:30]);
        if (!record_bits.exists(key) || (entry[15:0] & ~record_bits[key]) != 16'h0)
          fail($sformatf("%s: step %0d cell entry %0d %s holds bits that no record of the step failed", name, step, i, entry_text(entry)));
        cell_hits[key] = (cell_hits.exists(key) ? cell_hits[key] : 0) + 1;
        if (cell_hits[key] > record_hits[key])
          fail($sformatf("%s: step %0d cell entry %0d %s repeats its record", name, step, i, entry_text(entry)));
        cell_bits[key] = (cell_bits.exists(key) ? cell_bits[key] : 16'h0) | entry[15:0];
        for (nibble = 0; nibble < 4; nibble++)
          if (entry[4*nibble +: 4] != 4'h0 && map_place(geom, entry[61:58], entry[57:40], entry[39:30], swd, csl, stripe)) begin
            first = listed_step(nibble, swd, csl, stripe);
            if (first >= 0 && first < step)
              fail($sformatf("%s: step %0d cell entry %0d %s has residual bits in nibble %0d under a unit listed in step %0d",
                             name, step, i, entry_text(entry), nibble, first));
          end
        cells++;
      end

    // every failed bit: residual, under a listed unit, or in a lost cell entry
    lost_total        = 0;
    residual_nibbles  = 0;
    step              = 0;
    unaccounted       = 0;
    first_unaccounted = "";
    for (int r = 0; r < case_records; r++) begin
      record = case_rec[r][63:0];
      if (record[3:0] == 4'h2) begin
        entry = got.marker[step];
        if (entry[15:0] !== record[63:48] || entry[55:48] !== 8'h0)
          fail($sformatf("%s: step %0d marker is %s, expected tag 0x%04h and no skip", name, step, entry_text(entry), record[63:48]));
        $display("%s: step %0d, %0d unit and %0d cell entries, %0d lost, %0d records unaccounted",
                 name, step, got.unit_count[step], got.cell_count[step], entry[47:32], unaccounted);
        if (unaccounted > int'(entry[47:32]))
          fail($sformatf("%s: step %0d has %0d records with fail bits in no entry and %0d lost cell entries, first %s",
                         name, step, unaccounted, entry[47:32], first_unaccounted));
        lost_total += int'(entry[47:32]);
        step++;
        unaccounted       = 0;
        first_unaccounted = "";
        continue;
      end
      key     = cell_key(step, record[7:4], record[33:16], record[43:34]);
      missing = 4'h0;
      for (nibble = 0; nibble < 4; nibble++) begin
        nibble_mask = record[48 + 4*nibble +: 4];
        if (nibble_mask == 4'h0 || !case_cfg[0][nibble / 2])
          continue;
        if (cell_bits.exists(key) && (cell_bits[key][4*nibble +: 4] & nibble_mask) == nibble_mask) begin
          if (step == 0)
            residual_nibbles++;
          continue;
        end
        if (map_place(geom, record[7:4], record[33:16], record[43:34], swd, csl, stripe)) begin
          first = listed_step(nibble, swd, csl, stripe);
          if (first >= 0 && first <= step)
            continue;
        end
        missing[nibble] = 1'b1;
      end
      if (missing != 4'h0) begin
        if (unaccounted == 0)
          first_unaccounted = $sformatf("record %0d 0x%016h nibbles %b", r, record, missing);
        unaccounted++;
      end
    end
    if (step != got.steps())
      fail($sformatf("%s: the records end %0d steps in, %0d received", name, step, got.steps()));

    // folds refused while room was low, all taken once it returned
    $display("%s: %0d residual nibble records in the burst, %0d unit entries after the gap",
             name, residual_nibbles, got.unit_count[got.steps() - 1]);
    if (residual_nibbles == 0)
      fail($sformatf("%s: no fail of the burst came out residual, so unit room never fell", name));
    if (got.cell_count[got.steps() - 1] != 0 || got.marker[got.steps() - 1][47:32] != 16'h0)
      fail($sformatf("%s: %0d cell entries and %0d lost after the gap, where every fail folds or is filtered",
                     name, got.cell_count[got.steps() - 1], got.marker[got.steps() - 1][47:32]));
    if (got.unit_count[got.steps() - 1] == 0)
      fail($sformatf("%s: no structure held one short folded after the gap", name));

    expect_delta(REG_UNIT_ENTRIES, 32'(units), {name, " (unit entries received)"});
    expect_delta(REG_CELL_ENTRIES, 32'(cells), {name, " (cell entries received)"});
    expect_delta(REG_LOST_CELLS, 32'(lost_total), {name, " (sum of marker lost counts)"});
    expect_delta(REG_RECORDS, case_cnt[0], name);
    expect_delta(REG_MARKERS, case_cnt[1], name);
    expect_delta(REG_UNMAPPED, case_cnt[4], name);
    expect_delta(REG_SKIPPED_MARKERS, case_cnt[6], name);
    expect_delta(REG_CLEAR_DROPS, case_cnt[7], name);
    expect_delta(REG_LINK_MALFORMED, 0, name);
    expect_delta(REG_LINK_RESET_DROPS, 0, name);
    expect_delta(REG_LINK_OVERFLOW, 0, name);
    expect_delta(REG_ENTRIES_SENT, 32'(received.size()), name);
    $display("case %s: passed", name);
  endtask

  // --------------------------------------------------------------------------
  // Step server
  // --------------------------------------------------------------------------
  // The simulator copies a task with delays into every caller, so the long
  // steps run once in this process and the tests post requests to it. Steps
  // run here call the step tasks, never the request tasks below.
  typedef enum int {
    STEP_CASE,
    STEP_REGISTER,
    STEP_CONFIGURE,
    STEP_READY,
    STEP_UNIT_ROOM
  } step_kind_t;

  step_kind_t  step_kind;
  string       step_text;
  logic [31:0] step_word [0:3];
  int          steps_requested = 0;
  int          steps_completed = 0;

  task automatic post_step(input step_kind_t kind);
    step_kind = kind;
    steps_requested++;
    wait (steps_completed == steps_requested);
  endtask

  initial begin
    forever begin
      wait (steps_requested != steps_completed);
      case (step_kind)
        STEP_CASE:      case_step(step_text, step_word[0][0], step_word[0][1]);
        STEP_REGISTER:  register_step(step_word[0][6:0], step_word[1], step_word[2], step_text);
        STEP_CONFIGURE: configure_step(step_word[0], step_word[1], step_word[2], step_text);
        STEP_UNIT_ROOM: unit_room_step(step_text);
        default:        ready_step(step_word[0][3:0], step_text);
      endcase
      steps_completed++;
    end
  end

  task automatic run_case(input string name, input bit figures = 1'b0, input bit at_reset = 1'b0);
    step_text    = name;
    step_word[0] = {30'h0, at_reset, figures};
    post_step(STEP_CASE);
  endtask

  task automatic expect_reg(input logic [6:0] address, input logic [31:0] value, input logic [31:0] mask, input string what);
    step_text    = what;
    step_word[0] = {25'h0, address};
    step_word[1] = value;
    step_word[2] = mask;
    post_step(STEP_REGISTER);
  endtask

  task automatic configure(input logic [31:0] lanes, input logic [31:0] thresh, input logic [31:0] geom, input string what);
    step_text    = what;
    step_word[0] = lanes;
    step_word[1] = thresh;
    step_word[2] = geom;
    post_step(STEP_CONFIGURE);
  endtask

  task automatic wait_core_ready(input logic [3:0] lanes, input string what);
    step_text    = what;
    step_word[0] = {28'h0, lanes};
    post_step(STEP_READY);
  endtask

  task automatic run_unit_room(input string name);
    step_text = name;
    post_step(STEP_UNIT_ROOM);
  endtask

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------
  task automatic test_idle();
    chip_reset();
    load_case("workload");
    if (case_cfg[0][3:0] !== LANE_BITS)
      fail("idle: the workload configuration does not enable both lanes");
    configure(case_cfg[0], case_cfg[1], case_cfg[2], "idle");
    #30000.0;
    if (u_sink.beat_count != 0)
      fail($sformatf("idle: %0d output beats with no records", u_sink.beat_count));
    for (int address = int'(REG_RECORDS); address <= int'(REG_ENTRIES_SENT); address++)
      expect_reg(7'(address), 32'h0, 32'hFFFF_FFFF, {"idle: ", reg_name(7'(address))});
    expect_status(12'h321, 12'hF3F, "idle");
    if (u_sink.beat_count != 0)
      fail($sformatf("idle: %0d output beats with no records", u_sink.beat_count));
  endtask

  task automatic test_spi();
    logic [31:0] value;
    logic [31:0] unused;

    // first frame after rst_n rises
    extend_watchdog(1.0e6);
    chip_reset();
    spi_write(REG_THRESH, 32'h0003_0507);
    expect_reg(REG_THRESH, 32'h0003_0507, 32'h00FF_FFFF, "first write after rst_n");

    // reset values
    chip_reset();
    expect_reg(REG_ID,          ID_VALUE,     32'hFFFF_FFFF, "reset value of ID");
    expect_reg(REG_CTRL,        32'h0,        32'hFFFF_FFFF, "reset value of CTRL");
    expect_reg(REG_LANE_EN,     32'h0,        32'hFFFF_FFFF, "reset value of LANE_EN");
    expect_reg(REG_CMD,         32'h0,        32'hFFFF_FFFF, "CMD");
    expect_status(12'h021, 12'hF3F, "STATUS after rst_n");
    expect_reg(REG_BIST_RESULT, 32'h0,        32'hFFFF_FFFF, "reset value of BIST_RESULT");
    expect_reg(REG_THRESH,      THRESH_RESET, 32'hFFFF_FFFF, "reset value of THRESH");
    expect_reg(REG_GEOM,        GEOM_RESET,   32'hFFFF_FFFF, "reset value of GEOM");
    for (int address = int'(REG_RECORDS); address <= int'(REG_ENTRIES_SENT); address++)
      expect_reg(7'(address), 32'h0, 32'hFFFF_FFFF, $sformatf("reset value of %s", reg_name(7'(address))));

    // THRESH and GEOM
    spi_write(REG_THRESH, 32'h00A1_B2C3);
    expect_reg(REG_THRESH, 32'h00A1_B2C3, 32'h00FF_FFFF, "THRESH write");
    spi_write(REG_THRESH, 32'h005E_A15A);
    expect_reg(REG_THRESH, 32'h005E_A15A, 32'h00FF_FFFF, "THRESH write");
    spi_write(REG_THRESH, 32'hFFFF_FFFF);
    expect_reg(REG_THRESH, 32'h00FF_FFFF, 32'h00FF_FFFF, "THRESH write");
    spi_write(REG_THRESH, 32'h0000_0000);
    expect_reg(REG_THRESH, 32'h0000_0000, 32'h00FF_FFFF, "THRESH write");
    spi_write(REG_GEOM, 32'h0012_3456);
    expect_reg(REG_GEOM, 32'h0012_3456, 32'h00FF_FFFF, "GEOM write");
    spi_write(REG_GEOM, 32'h00ED_CBA9);
    expect_reg(REG_GEOM, 32'h00ED_CBA9, 32'h00FF_FFFF, "GEOM write");
    spi_write(REG_GEOM, 32'h0000_0000);
    expect_reg(REG_GEOM, 32'h0000_0000, 32'h00FF_FFFF, "GEOM write");

    // CTRL soft resets
    spi_write(REG_CTRL, 32'h1);
    expect_reg(REG_CTRL, 32'h1, 32'h3, "CTRL write");
    expect_status(12'h020, 12'h03F, "STATUS in CTRL.CORE_RST");
    spi_write(REG_CTRL, 32'h2);
    expect_reg(REG_CTRL, 32'h2, 32'h3, "CTRL write");
    expect_status(12'h001, 12'h03F, "STATUS in CTRL.LINK_RST");
    spi_write(REG_CTRL, 32'h3);
    expect_reg(REG_CTRL, 32'h3, 32'h3, "CTRL write");
    expect_status(12'h000, 12'h03F, "STATUS in both soft resets");
    expect_reg(REG_GEOM, 32'h0000_0000, 32'h00FF_FFFF, "GEOM kept in soft reset");
    spi_write(REG_CTRL, 32'h0);
    expect_reg(REG_CTRL, 32'h0, 32'h3, "CTRL write");
    expect_status(12'h021, 12'hF3F, "STATUS after soft resets");

    // LANE_EN and clears, read back while the 256-cycle clear still runs
    spi_write(REG_LANE_EN, 32'h5);
    expect_status(12'h002, 12'h007, "STATUS right after enabling lane 0 and bit 2");
    spi_write(REG_CMD, 32'h1);
    wait_core_ready(4'h1, "LANE_EN 0x5 and CMD.CLEAR during its clear");
    expect_reg(REG_LANE_EN, 32'h1, 32'hFFFF_FFFF, "LANE_EN 0x5 written");
    spi_write(REG_LANE_EN, 32'hA);
    expect_status(12'h002, 12'h007, "STATUS right after enabling lane 1 and bit 3");
    wait_core_ready(4'h2, "LANE_EN 0xA");
    expect_reg(REG_LANE_EN, 32'h2, 32'hFFFF_FFFF, "LANE_EN 0xA written");
    spi_write(REG_LANE_EN, 32'hF);
    wait_core_ready(4'h3, "LANE_EN 0xF");
    expect_reg(REG_LANE_EN, 32'h3, 32'hFFFF_FFFF, "LANE_EN 0xF written");
    spi_write(REG_CMD, 32'h1);
    expect_status(12'h002, 12'h007, "STATUS right after CMD.CLEAR");
    expect_reg(REG_CMD, 32'h0, 32'hFFFF_FFFF, "CMD reads 0");
    wait_core_ready(4'h3, "CMD.CLEAR");
    spi_write(REG_LANE_EN, 32'h0);
    expect_status(12'h021, 12'hF3F, "STATUS with no lane enabled");
    lane_enable = 4'h0;

    // read-only and unlisted addresses
    spi_write(REG_ID, 32'hFFFF_FFFF);
    expect_reg(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "write to ID");
    spi_write(REG_RECORDS, 32'h0000_1234);
    expect_reg(REG_RECORDS, 32'h0, 32'hFFFF_FFFF, "write to RECORDS");
    spi_write(REG_ENTRIES_SENT, 32'h0000_4321);
    expect_reg(REG_ENTRIES_SENT, 32'h0, 32'hFFFF_FFFF, "write to ENTRIES_SENT");
    spi_write(REG_BIST_RESULT, 32'h0003_FFFF);
    expect_reg(REG_BIST_RESULT, 32'h0, 32'hFFFF_FFFF, "write to BIST_RESULT");
    spi_write(REG_STATUS, 32'hFFFF_FFFF);
    expect_status(12'h021, 12'hF3F, "write to STATUS");
    spi_write(7'h14, 32'hFFFF_FFFF);
    expect_reg(7'h14, 32'h0, 32'hFFFF_FFFF, "unlisted address 0x14");
    expect_reg(7'h15, 32'h0, 32'hFFFF_FFFF, "unlisted address 0x15");
    expect_reg(7'h40, 32'h0, 32'hFFFF_FFFF, "unlisted address 0x40");
    expect_reg(7'h7F, 32'h0, 32'hFFFF_FFFF, "unlisted address 0x7F");
    expect_reg(REG_THRESH, 32'h0000_0000, 32'h00FF_FFFF, "THRESH after writes elsewhere");

    // spi_cs_n raised half a period after the last bit
    u_spi.transfer(1'b1, REG_THRESH, 32'h0011_2233, unused, 48, 1'b1);
    expect_reg(REG_THRESH, 32'h0011_2233, 32'h00FF_FFFF, "write ended half a period after bit 47");
    u_spi.transfer(1'b1, REG_GEOM, 32'h0044_5566, unused, 48, 1'b1);
    expect_reg(REG_GEOM, 32'h0044_5566, 32'h00FF_FFFF, "write ended half a period after bit 47");

    // bits after bit 47
    u_spi.transfer(1'b1, REG_THRESH, 32'h0077_8899, unused, 56);
    expect_reg(REG_THRESH, 32'h0077_8899, 32'h00FF_FFFF, "write with eight extra bits");
    u_spi.transfer(1'b0, REG_ID, 32'h0, value, 56);
    if (value !== ID_VALUE)
      fail($sformatf("read of ID with eight extra bits gave 0x%08h", value));

    // frames cut before bit 47
    u_spi.transfer(1'b1, REG_THRESH, 32'h0001_0101, unused, 47);
    expect_reg(REG_THRESH, 32'h0077_8899, 32'h00FF_FFFF, "write cut after 47 bits");
    u_spi.transfer(1'b1, REG_LANE_EN, 32'hF, unused, 20);
    expect_reg(REG_LANE_EN, 32'h0, 32'hFFFF_FFFF, "write cut after 20 bits");
    u_spi.transfer(1'b0, REG_ID, 32'h0, value, 30);
    spi_write(REG_GEOM, GEOM_RESET);
    expect_reg(REG_GEOM, GEOM_RESET, 32'hFFFF_FFFF, "write after a cut read");
    spi_write(REG_THRESH, THRESH_RESET);
    expect_reg(REG_THRESH, THRESH_RESET, 32'hFFFF_FFFF, "write after a cut read");

    test_link_framing();
  endtask

  // Malformed beats and records with no lane enabled
  task automatic test_link_framing();
    logic [63:0] record;
    logic [63:0] want;
    mark_counters();
    u_sink.clear();
    u_source.idle_noise = 1'b1;

    // two beats without a record: one count each
    u_source.push_beat(1'b1, 1'b0, 16'h1234);
    u_source.push_beat(1'b1, 1'b0, 16'h0001);
    u_source.push_beat(1'b0, 1'b0, 16'h0000);

    // a record cut by a gap
    record = fail_record(4'h3, 18'h0_1234, 10'h155, 16'hFFFF);
    u_source.push_beat(1'b1, 1'b1, record[15:0]);
    u_source.push_beat(1'b1, 1'b0, record[31:16]);
    u_source.push_beat(1'b0, 1'b0, 16'h0000);

    // a record cut by a new start, which is then taken
    u_source.push_beat(1'b1, 1'b1, record[15:0]);
    u_source.push_beat(1'b1, 1'b0, record[31:16]);
    u_source.push_beat(1'b1, 1'b0, record[47:32]);
    record = fail_record(4'h5, 18'h2_0001, 10'h3FF, 16'h0000);
    record[15:8]  = 8'hA5;
    record[47:44] = 4'hC;
    u_source.push_record(0, record);

    // illegal opcodes
    u_source.push_record(2, {16'hFFFF, 48'h0000_1111_2220});
    u_source.push_record(0, {16'h0001, 48'h0000_0000_0053});
    u_source.push_record(1, {16'h8000, 48'h0000_0400_0017});
    u_source.push_record(0, {16'hFFFF, 48'h0000_0000_004F});

    // a marker with its reserved bits set
    record = marker_record(16'hBEEF);
    record[15:8]  = 8'h5A;
    record[47:44] = 4'h3;
    u_source.push_record(3, record);
    u_source.wait_idle();

    wait_entries(1, 1, 1'b1);
    read_counters();
    expect_delta(REG_LINK_MALFORMED, 8, "link framing");
    expect_delta(REG_RECORDS, 1, "link framing");
    expect_delta(REG_MARKERS, 1, "link framing");
    expect_delta(REG_LINK_RESET_DROPS, 0, "link framing");
    expect_delta(REG_LINK_OVERFLOW, 0, "link framing");
    expect_delta(REG_ENTRIES_SENT, 1, "link framing");
    expect_delta(REG_UNIT_ENTRIES, 0, "link framing");
    expect_delta(REG_CELL_ENTRIES, 0, "link framing");
    want = {2'b11, 6'h00, 8'h00, 16'h0000, 16'h0000, 16'hBEEF};
    if (u_sink.entries.size() != 1 || u_sink.entries[0] !== want)
      fail($sformatf("link framing: %0d entries received, expected the one marker entry 0x%016h", u_sink.entries.size(), want));
  endtask

  // Markers beyond the four-barrier queue, behind a backlog of cell entries
  task automatic test_marker_skip();
    logic [63:0] record;
    logic [63:0] want [$];
    int          count;

    configure(32'h3, 32'h00FF_FFFF, GEOM_RESET, "marker skip");
    mark_counters();
    u_sink.clear();
    for (int i = 0; i < 122; i++) begin
      record = fail_record(4'(i), 18'(i * 4099 + 17), 10'(i * 7 + 3), 16'h0001 << (i % 16));
      want.push_back({2'b10, record[7:4], record[33:16], record[43:34], 14'h0, record[63:48]});
      if (i == 120)
        wait_entries(4, 124, 1'b1);
      u_source.push_record(0, record);
      if (i == 119)
        for (int tag = 1; tag <= 6; tag++) begin
          u_source.push_record(0, marker_record(16'h0100 + 16'(tag)));
          if (tag <= 4)
            want.push_back({2'b11, 6'h00, 8'h00, 16'h0000, 16'h0000, 16'h0100 + 16'(tag)});
        end
    end
    u_source.push_record(0, marker_record(16'h0107));
    want.push_back({2'b11, 6'h00, 8'd2, 16'h0000, 16'h0000, 16'h0107});
    u_source.wait_idle();
    wait_entries(5, want.size(), 1'b1);
    read_counters();

    count = u_sink.entries.size();
    for (int i = 0; i < want.size() || i < count; i++) begin
      if (i >= count)
        fail($sformatf("marker skip: %0d entries received, expected %0d", count, want.size()));
      if (i >= want.size() || u_sink.entries[i] !== want[i])
        fail($sformatf("marker skip: entry %0d is %s, expected %s", i, entry_text(u_sink.entries[i]),
                       i < want.size() ? entry_text(want[i]) : "none"));
    end
    expect_delta(REG_SKIPPED_MARKERS, 2, "marker skip");
    expect_delta(REG_MARKERS, 7, "marker skip");
    expect_delta(REG_RECORDS, 122, "marker skip");
    expect_delta(REG_CELL_ENTRIES, 122, "marker skip");
    expect_delta(REG_UNIT_ENTRIES, 0, "marker skip");
    expect_delta(REG_LOST_CELLS, 0, "marker skip");
    expect_delta(REG_ENTRIES_SENT, 32'(want.size()), "marker skip");
  endtask

  task automatic test_resets();
    realtime     set_time;
    realtime     release_time;
    longint      beats_held;
    logic [31:0] value;
    logic [31:0] unused;
    int          taken;
    int          certain;
    int          uncertain;
    longint      edges;

    chip_reset();
    extend_watchdog(3.0e6);
    u_source.idle_noise = 1'b1;

    // rst_n in traffic, then a record and a frame at once
    configure(32'h3, THRESH_RESET, GEOM_RESET, "resets");
    push_traffic(400, 5);
    #6000.3;
    u_sink.cut_allowed = 1'b1;
    rst_n          = 1'b0;
    reset_low_time = $realtime;
    u_source.flush();
    edges = out_clk_edges;
    #151.7;
    if (out_clk_edges - edges < 12)
      fail($sformatf("lnk_out_clk gave %0d edges in 151.7 ns of rst_n low", out_clk_edges - edges));
    rst_n       = 1'b1;
    lane_enable = 4'h0;
    u_source.push_record(0, fail_record(4'h2, 18'h0_0040, 10'h010, 16'h0000));
    spi_write(REG_GEOM, 32'h0056_3F6C);
    expect_reg(REG_GEOM, 32'h0056_3F6C, 32'hFFFF_FFFF, "first write after rst_n in traffic");
    u_source.wait_idle();
    u_sink.clear();
    u_sink.cut_allowed = 1'b0;
    expect_reg(REG_LANE_EN, 32'h0, 32'hFFFF_FFFF, "LANE_EN after rst_n");
    expect_reg(REG_THRESH, THRESH_RESET, 32'hFFFF_FFFF, "THRESH after rst_n");
    expect_reg(REG_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after rst_n");
    expect_status(12'h021, 12'hF3F, "STATUS after rst_n in traffic");
    read_counters();
    taken = int'(counters_now[REG_RECORDS] + counters_now[REG_LINK_RESET_DROPS]);
    if (!((taken == 1 && counters_now[REG_LINK_MALFORMED] == 0) ||
          (taken == 0 && counters_now[REG_LINK_MALFORMED] >= 1 && counters_now[REG_LINK_MALFORMED] <= 3)))
      fail($sformatf("record sent as rst_n rose: RECORDS %0d, LINK_RESET_DROPS %0d, LINK_MALFORMED %0d",
                     counters_now[REG_RECORDS], counters_now[REG_LINK_RESET_DROPS], counters_now[REG_LINK_MALFORMED]));
    foreach (counters_now[address])
      if (address >= REG_MARKERS && address <= REG_UNMAPPED && counters_now[address] != 0)
        fail($sformatf("after rst_n in traffic: %s is %0d", reg_name(7'(address)), counters_now[address]));
    if (counters_now[REG_LINK_OVERFLOW] != 0 || counters_now[REG_ENTRIES_SENT] != 0)
      fail("after rst_n in traffic: LINK_OVERFLOW or ENTRIES_SENT is not 0");
    if (u_sink.entries.size() != 0)
      fail("after rst_n in traffic: an entry came out");
    spi_write(REG_GEOM, GEOM_RESET);
    run_case(SHORT_CASE);

    // CTRL.CORE_RST in traffic, which runs on through the clear
    configure(32'h3, THRESH_RESET, GEOM_RESET, "resets");
    mark_counters();
    u_source.clear_stats();
    push_traffic(500, 5);
    #3000.9;
    u_sink.cut_allowed = 1'b1;
    spi_write(REG_CTRL, 32'h1);
    set_time = u_spi.request_time;
    #(set_time + 300.0 - $realtime);
    beats_held = u_sink.beat_count;
    expect_status(12'h020, 12'h03F, "STATUS in CTRL.CORE_RST");
    expect_reg(REG_RECORDS, 32'h0, 32'hFFFF_FFFF, "RECORDS in CTRL.CORE_RST");
    expect_reg(REG_LANE_EN, 32'h3, 32'hFFFF_FFFF, "LANE_EN kept in CTRL.CORE_RST");
    expect_reg(REG_THRESH, THRESH_RESET, 32'hFFFF_FFFF, "THRESH kept in CTRL.CORE_RST");
    spi_write(REG_CTRL, 32'h0);
    release_time = u_spi.request_time;
    if (u_sink.beat_count != beats_held)
      fail($sformatf("%0d output beats while CTRL.CORE_RST was set", u_sink.beat_count - beats_held));
    if (u_source.beats.size() < 100)
      fail("resets: traffic ended before CTRL.CORE_RST was released");
    wait_core_ready(4'h3, "clear after CTRL.CORE_RST");
    #3000.0;
    u_source.flush();
    u_source.wait_idle();
    wait_output_quiet(2000.0);
    u_sink.cut_allowed = 1'b0;
    read_counters();
    certain   = u_source.records_ended_after(set_time + 300.0);
    uncertain = u_source.records_ended_after(set_time) - certain;
    taken     = int'(counters_now[REG_RECORDS] + counters_now[REG_MARKERS] + counters_now[REG_CLEAR_DROPS] + delta(REG_LINK_RESET_DROPS));
    $display("CTRL.CORE_RST: %0d records after it took effect, %0d around it, %0d counted (%0d reset drops, %0d clear drops)",
             certain, uncertain, taken, delta(REG_LINK_RESET_DROPS), counters_now[REG_CLEAR_DROPS]);
    if (taken < certain || taken > certain + uncertain)
      fail($sformatf("CTRL.CORE_RST: %0d records counted, %0d to %0d sent", taken, certain, certain + uncertain));
    if (delta(REG_LINK_RESET_DROPS) == 0 || counters_now[REG_CLEAR_DROPS] == 0 || counters_now[REG_RECORDS] == 0)
      fail("CTRL.CORE_RST: LINK_RESET_DROPS, CLEAR_DROPS or RECORDS did not count");
    expect_delta(REG_LINK_MALFORMED, 0, "CTRL.CORE_RST");
    expect_delta(REG_LINK_OVERFLOW, 0, "CTRL.CORE_RST");
    run_case(SHORT_CASE);

    // CTRL.LINK_RST with entries in flight
    run_case_link_reset("marker_order");
    run_case(SHORT_CASE);

    // spi_cs_n raised mid-frame in traffic
    configure(32'h3, THRESH_RESET, GEOM_RESET, "resets");
    push_traffic(200, 5);
    u_spi.transfer(1'b1, REG_THRESH, 32'h000A_0B0C, unused, 47);
    expect_reg(REG_THRESH, THRESH_RESET, 32'hFFFF_FFFF, "write cut after 47 bits in traffic");
    u_spi.transfer(1'b1, REG_GEOM, 32'h0012_3456, unused, 9);
    expect_reg(REG_GEOM, GEOM_RESET, 32'hFFFF_FFFF, "write cut after 9 bits in traffic");
    u_spi.transfer(1'b0, REG_ID, 32'h0, value, 33);
    spi_write(REG_THRESH, 32'h0005_0909);
    expect_reg(REG_THRESH, 32'h0005_0909, 32'hFFFF_FFFF, "write after a cut frame");
    spi_write(REG_THRESH, THRESH_RESET);
    expect_reg(REG_THRESH, THRESH_RESET, 32'hFFFF_FFFF, "write after a cut frame");
    u_source.flush();
    u_source.wait_idle();
    wait_output_quiet(2000.0);
    run_case(SHORT_CASE);
  endtask

  // The case split in two around CTRL.LINK_RST, with probe records at its release
  task automatic run_case_link_reset(input string name);
    entry_steps  want;
    logic [63:0] received [$];
    realtime     set_time;
    longint      beats_held;
    int          entries_before;
    int          half;
    int          missing;
    int          unexpected;
    string       first_unexpected;
    int          probes;
    logic [31:0] status;

    prepare_case(name);
    want = new();
    want.build(expected);
    half = case_records / 2;
    send_records(0, half);

    // launch the write so that the link is idle when it lands
    while (u_source.beats.size() > 200)
      @(posedge lnk_in_clk);
    u_sink.cut_allowed = 1'b1;
    spi_write(REG_CTRL, 32'h2);
    set_time = u_spi.request_time;
    $display("CTRL.LINK_RST written at %0.1f ns", set_time);
    if (u_source.beats.size() != 0)
      fail("bench: records still queued when CTRL.LINK_RST was written");
    #(set_time + 300.0 - $realtime);
    beats_held     = u_sink.beat_count;
    entries_before = u_sink.entries.size();
    expect_status(12'h001, 12'h03F, "STATUS in CTRL.LINK_RST");
    expect_reg(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID in CTRL.LINK_RST");
    spi_write(REG_THRESH, case_cfg[1]);
    expect_reg(REG_THRESH, case_cfg[1], 32'hFFFF_FFFF, "THRESH written in CTRL.LINK_RST");
    expect_reg(REG_CTRL, 32'h2, 32'h3, "CTRL in CTRL.LINK_RST");
    if (u_sink.beat_count != beats_held)
      fail($sformatf("%0d output beats while CTRL.LINK_RST was set", u_sink.beat_count - beats_held));
    u_sink.cut_allowed = 1'b0;

    // mask-free probes from the first link cycle after bit 47 of the release
    probes   = 6;
    set_time = u_spi.request_time;
    fork
      spi_write(REG_CTRL, 32'h0);
      begin
        wait (u_spi.request_time > set_time);
        for (int i = 0; i < probes; i++)
          u_source.push_record(0, fail_record(4'h1, 18'(i), 10'h000, 16'h0000));
      end
    join
    status = '0;
    for (int poll = 0; poll < 20 && !status[LINK_READY]; poll++)
      spi_read(REG_STATUS, status);
    if (!status[LINK_READY])
      fail("STATUS.LINK_READY not seen after CTRL.LINK_RST");
    u_source.wait_idle();

    send_records(half, case_records);
    u_source.wait_idle();
    wait_entries(want.markers(), case_entries, 1'b0);
    wait_output_quiet(3000.0);
    read_counters();

    received = u_sink.entries;
    match_lossy(want, received, missing, unexpected, first_unexpected);
    $display("CTRL.LINK_RST: %0d entries before it, %0d after, %0d of %0d expected entries lost",
             entries_before, received.size() - entries_before, missing, case_entries);
    if (unexpected != 0)
      fail($sformatf("%s around CTRL.LINK_RST: %0d entries out of order or unknown, first %s", name, unexpected, first_unexpected));
    if (missing > 16)
      fail($sformatf("%s around CTRL.LINK_RST: %0d entries lost, more than an entry FIFO holds", name, missing));
    if (received.size() == entries_before)
      fail("no entry came out after CTRL.LINK_RST was released");
    $display("CTRL.LINK_RST: %0d of %0d probe records taken at the release, %0d malformed and %0d reset-drop counts",
             delta(REG_RECORDS) - case_cnt[0], probes, counters_now[REG_LINK_MALFORMED], counters_now[REG_LINK_RESET_DROPS]);
    if (delta(REG_RECORDS) < case_cnt[0] + probes - 3 || delta(REG_RECORDS) > case_cnt[0] + probes)
      fail($sformatf("CTRL.LINK_RST: RECORDS rose by %0d for %0d records and %0d probes", delta(REG_RECORDS), case_cnt[0], probes));
    for (int i = 1; i < 8; i++)
      expect_delta(model_counter(i), case_cnt[i], {name, " around CTRL.LINK_RST"});
    if (counters_now[REG_LINK_MALFORMED] > 3 || counters_now[REG_LINK_RESET_DROPS] != 0 || counters_now[REG_LINK_OVERFLOW] != 0)
      fail($sformatf("CTRL.LINK_RST: link counters %0d malformed, %0d reset drops, %0d overflow",
                     counters_now[REG_LINK_MALFORMED], counters_now[REG_LINK_RESET_DROPS], counters_now[REG_LINK_OVERFLOW]));
    if (counters_now[REG_ENTRIES_SENT] != 32'(received.size() - entries_before))
      fail($sformatf("CTRL.LINK_RST: ENTRIES_SENT is %0d, %0d entries received since the release",
                     counters_now[REG_ENTRIES_SENT], received.size() - entries_before));
  endtask

  realtime bist_start_time = 0.0;

  task automatic run_bist(input string what, input logic [17:0] expected = '0);
    realtime     start_time;
    realtime     previous_read;
    logic [31:0] status;
    realtime     cycles_low;
    realtime     cycles_high;

    extend_watchdog(600000.0);
    spi_write(REG_CMD, 32'h2);
    start_time      = u_spi.request_time;
    bist_start_time = start_time;
    expect_status(12'h004, 12'h01D, {what, ": STATUS after BIST_START"});
    push_traffic(10, 5);
    u_source.wait_idle();

    status        = '0;
    previous_read = start_time;
    for (int poll = 0; poll < 200 && !status[BIST_DONE]; poll++) begin
      previous_read = u_spi.read_time;
      spi_read(REG_STATUS, status);
      if (!status[BIST_DONE] && (!status[BIST_BUSY] || status[CORE_READY]))
        fail($sformatf("%s: STATUS 0x%08h while BIST runs", what, status));
    end
    if (!status[BIST_DONE])
      fail($sformatf("%s: STATUS.BIST_DONE not seen", what));

    // done between the last two reads
    cycles_low  = (previous_read - start_time) / core_period;
    cycles_high = (u_spi.read_time - start_time) / core_period;
    $display("%s: done after %0.0f to %0.0f core cycles", what, cycles_low, cycles_high);
    if (cycles_high < BIST_CYCLES * 0.97 || cycles_low > BIST_CYCLES * 1.03)
      fail($sformatf("%s: BIST took %0.0f to %0.0f core cycles, not about %0d", what, cycles_low, cycles_high, BIST_CYCLES));
    if (status[BIST_FAIL] !== (expected != '0) || status[BIST_BUSY])
      fail($sformatf("%s: STATUS 0x%08h after BIST", what, status));
    expect_reg(REG_BIST_RESULT, {14'h0, expected}, 32'hFFFF_FFFF, what);
    $display("%s: BIST_RESULT 0x%05h", what, expected);
    wait_core_ready(lane_enable, {what, ": clear after BIST"});
    expect_status({7'h0, expected != '0, 4'h8}, 12'h01C, {what, ": STATUS after BIST"});
  endtask

  task automatic test_bist();
    int late;
    chip_reset();
    u_source.idle_noise = 1'b1;
    configure(32'h3, THRESH_RESET, GEOM_RESET, "bist");
    mark_counters();
    u_sink.clear();
    run_bist("first BIST");
    read_counters();
    expect_delta(REG_CLEAR_DROPS, 10, "records during BIST");
    expect_delta(REG_RECORDS, 0, "records during BIST");
    expect_delta(REG_MARKERS, 0, "records during BIST");
    if (u_sink.entries.size() != 0)
      fail("an entry came out during BIST");
    run_case(SHORT_CASE);

    // second BIST behind a backlog of cell entries, which it empties
    configure(32'h3, 32'h00FF_FFFF, GEOM_RESET, "bist");
    u_sink.clear();
    for (int i = 0; i < 150; i++)
      u_source.push_record(0, fail_record(4'(i), 18'(i * 5003), 10'(i * 13), 16'h0001 << (i % 16)));
    u_source.wait_idle();
    run_bist("second BIST");
    late = 0;
    foreach (u_sink.entry_times[i])
      if (u_sink.entry_times[i] > bist_start_time + 1000.0)
        late++;
    $display("second BIST: %0d of 150 cell entries sent, %0d of them later than 1 us after BIST_START", u_sink.entries.size(), late);
    if (late != 0 || u_sink.entries.size() >= 150)
      fail("entries still sent after BIST_START emptied the lists");
    run_case(SHORT_CASE);
  endtask

  function automatic string port_name(input int bit_index);
    if (bit_index >= 16)
      return bit_index == 16 ? "unit list" : "cell list";
    return $sformatf("lane %0d memory %0d port %s", bit_index / 4, (bit_index / 2) % 2, bit_index % 2 ? "B" : "A");
  endfunction

  // One memory at a time with a stuck read-data bit on one port. The port
  // alternates with lane and memory, so each kind of BIST_RESULT bit is named.
  task automatic test_bist_faults();
    int          bit_index;
    logic [17:0] ports;
    chip_reset();
    if (!injector_present)
      fail("bist_faults: this build has no fault injector, so no memory can be made faulty");
    configure(32'h3, THRESH_RESET, GEOM_RESET, "bist faults");
    for (int memory = 0; memory < 6; memory++) begin
      bit_index   = memory < 4 ? 2 * memory + (memory / 2 + memory) % 2 : memory + 12;
      ports       = 18'h1 << bit_index;
      stuck_ports = ports;
      run_bist({"BIST with a stuck bit on ", port_name(bit_index)}, ports);
    end
    stuck_ports = '0;
    run_bist("BIST with the stuck bits removed");
    run_case(SHORT_CASE);
  endtask

  // --------------------------------------------------------------------------
  // Lone events
  // --------------------------------------------------------------------------
  // Each counter is read first after its event, because any register access
  // opens the registers' gate and would count an event still held there.
  task automatic lone_event(input logic [63:0] record, input logic [6:0] address, input int count, input string what);
    logic [31:0] old_count;
    logic [31:0] new_count;
    spi_read(address, old_count);
    u_source.push_record(0, record);
    u_source.wait_idle();
    #2000.0;
    spi_read(address, new_count);
    $display("lone events: %s, %s rose by %0d", what, reg_name(address), new_count - old_count);
    if (new_count - old_count != 32'(count))
      fail($sformatf("lone events: %s raised %s by %0d, expected %0d", what, reg_name(address), new_count - old_count, count));
  endtask

  task automatic test_lone_events();
    chip_reset();
    configure(32'h3, 32'h00FF_FFFF, GEOM_RESET, "lone events");
    lone_event(fail_record(4'h3, 18'h0_1234, 10'h155, 16'h0001), REG_CELL_ENTRIES, 1, "a cell entry");
    lone_event(marker_record(16'h0042), REG_MARKERS, 1, "a marker");
    configure(32'h3, 32'h00FF_FF01, GEOM_RESET, "lone events");
    lone_event(fail_record(4'h5, 18'h0_3000, 10'h020, 16'hFFFF), REG_UNIT_ENTRIES, 4, "four unit entries");
    wait_output_quiet(2000.0);
  endtask

  // --------------------------------------------------------------------------
  // UNIT_ENTRIES past its top bit
  // --------------------------------------------------------------------------
  // Each record folds a fresh SWD in all four nibbles and yields four unit
  // entries, paced to the output link's one entry per 80 ns. The geometry
  // puts 32 SWDs in each of the 16 banks, so a round of 512 records folds
  // every SWD of each half, and a clear starts the next round.
  localparam int          UNIT_ROUNDS       = 16;
  localparam int          UNIT_ROUND_LENGTH = 512;
  localparam logic [31:0] UNIT_GEOM         = 32'h0045_2F5C;

  function automatic logic [63:0] unit_top_record(input int index);
    return fail_record(4'(index % 16), 18'(index / 16) << 12, 10'((index / 16) % 32) << 5, 16'hFFFF);
  endfunction

  // the SWD folds alone
  function automatic logic [63:0] unit_top_entry(input int index, input int nibble);
    logic [63:0] record;
    int          swd;
    int          csl;
    int          stripe;
    record = unit_top_record(index);
    void'(map_place(UNIT_GEOM, record[7:4], record[33:16], record[43:34], swd, csl, stripe));
    return {2'b01, 2'(nibble), 3'b001, 10'(swd), 10'(csl), 7'(stripe), record[7:4], 26'd0};
  endfunction

  task automatic test_unit_top();
    int          records;
    int          count;
    logic [63:0] want;

    chip_reset();
    extend_watchdog(4.0e6);
    configure(32'h3, 32'h00FF_FF01, UNIT_GEOM, "unit top");
    mark_counters();
    u_sink.clear();
    records = 0;
    for (int round = 0; round <= UNIT_ROUNDS; round++) begin
      count = round < UNIT_ROUNDS ? UNIT_ROUND_LENGTH : 1;
      for (int i = 0; i < count; i++)
        u_source.push_record(28, unit_top_record(i));
      u_source.wait_idle();
      records += count;
      wait_entries(0, 4 * records, 1'b1);
      if (round < UNIT_ROUNDS) begin
        spi_write(REG_CMD, 32'h1);
        wait_core_ready(4'h3, "unit top: clear between rounds");
      end
    end
    read_counters();

    if (u_sink.entries.size() != 4 * records)
      fail($sformatf("unit top: %0d entries received, expected %0d", u_sink.entries.size(), 4 * records));
    foreach (u_sink.entries[i]) begin
      want = unit_top_entry((i / 4) % UNIT_ROUND_LENGTH, i % 4);
      if (u_sink.entries[i] !== want)
        fail($sformatf("unit top: entry %0d is %s, expected %s", i, entry_text(u_sink.entries[i]), entry_text(want)));
    end
    $display("unit top: %0d records, UNIT_ENTRIES 0x%04h, ENTRIES_SENT 0x%04h",
             records, counters_now[REG_UNIT_ENTRIES], counters_now[REG_ENTRIES_SENT]);
    expect_delta(REG_UNIT_ENTRIES, 32'(4 * records), "unit top");
    expect_delta(REG_ENTRIES_SENT, 32'(4 * records), "unit top");
    expect_delta(REG_RECORDS, 32'(records), "unit top");
    expect_delta(REG_CELL_ENTRIES, 0, "unit top");
    expect_delta(REG_LOST_CELLS, 0, "unit top");
    expect_delta(REG_CLEAR_DROPS, 0, "unit top");
    expect_delta(REG_UNMAPPED, 0, "unit top");
  endtask

  // --------------------------------------------------------------------------
  // LANE_EN bits of two lanes
  // --------------------------------------------------------------------------
  // Bits 2 and 3 have no lane: they read 0, start no clear and take no
  // nibble. A lane that joins is cleared alone, and one that stays enabled
  // keeps its folds. T_swd 1 folds the SWD of every mapped nibble record.
  function automatic logic [63:0] swd_unit(input logic [63:0] record, input int nibble);
    int swd;
    int csl;
    int stripe;
    void'(map_place(GEOM_RESET, record[7:4], record[33:16], record[43:34], swd, csl, stripe));
    return {2'b01, 2'(nibble), 3'b001, 10'(swd), 10'(csl), 7'(stripe), record[7:4], 26'd0};
  endfunction

  task automatic lane_record(input logic [63:0] record);
    u_source.push_record(0, record);
    u_source.wait_idle();
    #500.0;
  endtask

  task automatic lane_enable_step(input logic [31:0] value, input logic [3:0] lanes, input bit clears, input string what);
    spi_write(REG_LANE_EN, value);
    expect_status(clears ? 12'h002 : {lanes, 8'h01}, clears ? 12'h007 : 12'hF07, {what, ": STATUS right after the write"});
    expect_reg(REG_LANE_EN, {28'h0, lanes}, 32'hFFFF_FFFF, what);
    wait_core_ready(lanes, what);
  endtask

  task automatic test_lanes();
    logic [63:0] first;
    logic [63:0] second;
    logic [63:0] want [$];

    chip_reset();
    spi_write(REG_THRESH, 32'h00FF_FF01);
    mark_counters();
    u_sink.clear();
    first  = fail_record(4'h1, 18'h0_5000, 10'h040, 16'hFFFF);
    second = fail_record(4'h1, 18'h0_5001, 10'h080, 16'hFFFF);

    // no lane
    lane_enable_step(32'hC, 4'h0, 1'b0, "LANE_EN 0xC");
    lane_record(first);

    // lane 1 alone
    lane_enable_step(32'hE, 4'h2, 1'b1, "LANE_EN 0xE");
    lane_record(first);
    want.push_back(swd_unit(first, 2));
    want.push_back(swd_unit(first, 3));
    lane_record(fail_record(4'h1, 18'h0_5002, 10'h060, 16'h00F0));

    // lane 0 joins, and lane 1 filters its folded SWD
    lane_enable_step(32'h7, 4'h3, 1'b1, "LANE_EN 0x7");
    lane_record(second);
    want.push_back(swd_unit(second, 0));
    want.push_back(swd_unit(second, 1));

    // both lanes off, then on with bit 3
    lane_enable_step(32'h4, 4'h0, 1'b0, "LANE_EN 0x4");
    lane_record(second);
    lane_enable_step(32'hB, 4'h3, 1'b1, "LANE_EN 0xB");
    lane_record(second);
    for (int nibble = 0; nibble < 4; nibble++)
      want.push_back(swd_unit(second, nibble));

    wait_entries(0, want.size(), 1'b1);
    read_counters();
    for (int i = 0; i < want.size() || i < u_sink.entries.size(); i++) begin
      if (i >= u_sink.entries.size())
        fail($sformatf("lanes: %0d entries received, expected %0d", u_sink.entries.size(), want.size()));
      if (i >= want.size() || u_sink.entries[i] !== want[i])
        fail($sformatf("lanes: entry %0d is %s, expected %s", i, entry_text(u_sink.entries[i]),
                       i < want.size() ? entry_text(want[i]) : "none"));
    end
    expect_delta(REG_RECORDS, 6, "lanes");
    expect_delta(REG_UNIT_ENTRIES, 32'(want.size()), "lanes");
    expect_delta(REG_CELL_ENTRIES, 0, "lanes");
    expect_delta(REG_CLEAR_DROPS, 0, "lanes");
    expect_delta(REG_UNMAPPED, 0, "lanes");
    expect_delta(REG_ENTRIES_SENT, 32'(want.size()), "lanes");
  endtask

  // --------------------------------------------------------------------------
  // Run selection
  // --------------------------------------------------------------------------
  task automatic run_test(input string name);
    $display("test %s", name);
    case (name)
      "workload": begin
        chip_reset();
        run_case("workload", 1'b1);
      end
      "x4": begin
        chip_reset();
        run_case("x4");
      end
      "bank_boundary": begin
        chip_reset();
        run_case("bank_boundary", 1'b0, 1'b1);
      end
      "overflow": begin
        chip_reset();
        u_source.idle_noise = 1'b1;
        run_case("overflow");
        test_marker_skip();
        run_unit_room("unit_room");
      end
      "idle":        test_idle();
      "spi":         test_spi();
      "resets":      test_resets();
      "bist":        test_bist();
      "bist_faults": test_bist_faults();
      "unit_top":    test_unit_top();
      "lone_events": test_lone_events();
      "lanes":       test_lanes();
      default: begin
        chip_reset();
        u_source.idle_noise = 1'b1;
        run_case(name);
      end
    endcase
    u_source.idle_noise = 1'b0;
  endtask

  // +test takes one name or several joined by commas
  initial begin
    string list;
    string name;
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
    latency_summary();
    $display("BENCH PASS");
    $finish;
  end

endmodule
