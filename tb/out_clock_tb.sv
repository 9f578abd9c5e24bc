// ===========================================================================
// out_clock_tb.sv  Bench of the stopped forwarded clock, CTRL.OUT_CLK_STOP
// ===========================================================================

`timescale 1ns/1ps

// ---------------------------------------------------------------------------
// Output link receiver on the rising edges of lnk_out_clk
// ---------------------------------------------------------------------------
module out_link_receiver (
  input logic       link_clk,
  input logic       clk,
  input logic       valid,
  input logic       sop,
  input logic [7:0] data
);

  import bench_report::*;

  localparam realtime HALF_PERIOD = 5.0;
  localparam realtime SLACK       = 0.25;
  localparam realtime NEVER       = 1.0e15;

  // set by the tests
  bit      armed        = 1'b0;
  bit      test_mode_on = 1'b0;
  bit      cut_allowed  = 1'b0;
  bit      exact        = 1'b0;
  realtime follow_from  = NEVER;
  realtime run_from     = NEVER;
  realtime run_until    = 0.0;

  // the pins as they stood just before each edge
  logic       valid_held = 1'b0;
  logic       sop_held   = 1'b0;
  logic [7:0] data_held  = 8'h00;

  always @(valid) valid_held <= #1.0 valid;
  always @(sop)   sop_held   <= #1.0 sop;
  always @(data)  data_held  <= #1.0 data;

  // --------------------------------------------------------------------------
  // Phases at the pad
  // --------------------------------------------------------------------------
  realtime ref_rise      = -1.0;
  realtime ref_fall      = -1.0;
  realtime pad_change    = -1.0;
  logic    pad_level     = 1'bx;
  realtime shortest_high = NEVER;
  realtime shortest_low  = NEVER;
  longint  phases        = 0;

  always @(posedge link_clk) ref_rise = $realtime;
  always @(negedge link_clk) ref_fall = $realtime;

  function automatic bit near(input realtime a, input realtime b);
    return a - b < SLACK && b - a < SLACK;
  endfunction

  always @(clk) begin
    realtime length;
    if (armed) begin
      if (clk !== 1'b0 && clk !== 1'b1)
        fail($sformatf("lnk_out_clk is %b", clk));
      if (pad_level === 1'b0 || pad_level === 1'b1) begin
        length = $realtime - pad_change;
        if (pad_level === 1'b1 && length < shortest_high)
          shortest_high = length;
        if (pad_level === 1'b0 && length < shortest_low)
          shortest_low = length;
        if (length < HALF_PERIOD - 0.001)
          fail($sformatf("lnk_out_clk %s phase of %0.3f ns, shorter than half the link period",
                         pad_level ? "high" : "low", length));
        phases++;
      end
      if (!test_mode_on) begin
        if (clk === 1'b1 && !(link_clk === 1'b1 && near($realtime - ref_fall, HALF_PERIOD)))
          fail("lnk_out_clk rose apart from a rising edge of lnk_in_clk");
        if (clk === 1'b0 && !(link_clk === 1'b0 && near($realtime - ref_rise, HALF_PERIOD)))
          fail("lnk_out_clk fell apart from a falling edge of lnk_in_clk");
      end
    end
    pad_level  = clk;
    pad_change = $realtime;
  end

  // a stopped clock is low
  always @(negedge link_clk) begin
    #(SLACK);
    if (armed && !test_mode_on && clk !== 1'b0)
      fail($sformatf("lnk_out_clk is %b after a falling edge of lnk_in_clk", clk));
  end

  // --------------------------------------------------------------------------
  // Edges, stops and beats
  // --------------------------------------------------------------------------
  longint      edges           = 0;
  realtime     last_edge       = -1.0;
  bit          stopped         = 1'b0;
  realtime     stop_time       = -1.0;
  realtime     start_time      = -1.0;
  int          stops           = 0;
  int          run_edges       = 0;
  bit          stop_since_beat = 1'b0;
  int          post_edges      = -1;
  int          beat            = 0;
  int          preamble        = -1;
  logic [63:0] assembly        = '0;
  realtime     first_capture   = 0.0;
  longint      beat_count      = 0;
  int          cut_entries     = 0;
  realtime     last_beat_time  = -1.0;

  realtime     missing_edges  [$];
  logic [63:0] entries        [$];
  realtime     entry_first    [$];
  realtime     entry_last     [$];
  int          entry_preamble [$];
  int          postambles     [$];

  function automatic void clear();
    entries.delete();
    entry_first.delete();
    entry_last.delete();
    entry_preamble.delete();
    postambles.delete();
  endfunction

  function automatic void cut(input string reason);
    if (!cut_allowed)
      fail(reason);
    $display("entry cut at %0.1f ns: %s", $realtime, reason);
    cut_entries++;
  endfunction

  function automatic void capture();
    if (valid_held === 1'b1) begin
      if (sop_held === 1'b1) begin
        if (beat != 0)
          cut($sformatf("lnk_out_sop at beat %0d of an entry", beat));
        preamble = stop_since_beat ? run_edges - 1 : -1;
        if (stop_since_beat && preamble < 2)
          fail($sformatf("an entry after a stop has %0d rising edges of lnk_out_clk ahead of its first beat, not two", preamble));
        if (stop_since_beat && exact && preamble != 2)
          fail($sformatf("an entry after a stop has %0d rising edges of lnk_out_clk ahead of its first beat, not exactly two", preamble));
        beat          = 0;
        first_capture = $realtime;
      end else if (sop_held !== 1'b0) begin
        fail($sformatf("lnk_out_sop is %b", sop_held));
      end else if (beat == 0) begin
        fail("lnk_out_valid beat without lnk_out_sop at the start of an entry");
      end
      if ($isunknown(data_held))
        fail($sformatf("lnk_out_data is %b", data_held));
      assembly[8*beat +: 8] = data_held;
      beat++;
      beat_count++;
      stop_since_beat = 1'b0;
      post_edges      = -1;
      if (beat == 8) begin
        entries.push_back(assembly);
        entry_first.push_back(first_capture);
        entry_last.push_back($realtime);
        entry_preamble.push_back(preamble);
        beat           = 0;
        post_edges     = 0;
        last_beat_time = $realtime;
      end
    end else if (valid_held === 1'b0) begin
      if (sop_held !== 1'b0)
        fail($sformatf("lnk_out_sop is %b while lnk_out_valid is low", sop_held));
      if (beat != 0) begin
        cut($sformatf("lnk_out_valid fell after %0d beats of an entry", beat));
        beat = 0;
      end
      if (post_edges >= 0)
        post_edges++;
    end else begin
      fail($sformatf("lnk_out_valid is %b", valid_held));
    end
  endfunction

  always @(posedge clk) begin
    edges++;
    if (armed && !test_mode_on) begin
      if (stopped) begin
        stopped         = 1'b0;
        start_time      = $realtime;
        run_edges       = 0;
        stop_since_beat = 1'b1;
      end
      run_edges++;
      capture();
    end
    last_edge = $realtime;
  end

  // every rising edge of lnk_in_clk that the pad does not pass
  always @(posedge link_clk) begin
    realtime edge_time;
    edge_time = $realtime;
    #(SLACK);
    if (armed && !test_mode_on && last_edge < edge_time - 0.001) begin
      if (beat != 0)
        fail($sformatf("lnk_out_clk missed an edge after beat %0d of an entry", beat));
      if (valid_held === 1'b1)
        fail("a beat on the pins met a missing edge of lnk_out_clk");
      if (post_edges >= 0 && post_edges < 4)
        fail($sformatf("lnk_out_clk stopped %0d rising edges after the edge that captured the last beat, fewer than four", post_edges));
      if (post_edges >= 0 && exact && post_edges != 4)
        fail($sformatf("lnk_out_clk stopped %0d rising edges after the edge that captured the last beat, not four", post_edges));
      if (edge_time >= follow_from)
        fail("lnk_out_clk missed an edge of lnk_in_clk while the bit is clear");
      if (edge_time >= run_from && edge_time <= run_until)
        fail("lnk_out_clk missed an edge of lnk_in_clk in a reset or in the cycles after it");
      missing_edges.push_back(edge_time);
      if (missing_edges.size() > 256)
        void'(missing_edges.pop_front());
      if (!stopped) begin
        stopped   = 1'b1;
        stop_time = edge_time;
        stops++;
        if (post_edges >= 0)
          postambles.push_back(post_edges);
      end
      post_edges = -1;
    end
  end

endmodule

// ---------------------------------------------------------------------------
// Bench top
// ---------------------------------------------------------------------------
module out_clock_tb;

  import bench_report::*;

  // --------------------------------------------------------------------------
  // Registers and constants
  // --------------------------------------------------------------------------
  localparam logic [6:0] REG_ID               = 7'h00;
  localparam logic [6:0] REG_CTRL             = 7'h01;
  localparam logic [6:0] REG_LANE_EN          = 7'h02;
  localparam logic [6:0] REG_CMD              = 7'h03;
  localparam logic [6:0] REG_STATUS           = 7'h04;
  localparam logic [6:0] REG_THRESH           = 7'h06;
  localparam logic [6:0] REG_GEOM             = 7'h07;
  localparam logic [6:0] REG_MARKERS          = 7'h09;
  localparam logic [6:0] REG_LINK_RESET_DROPS = 7'h11;
  localparam logic [6:0] REG_ENTRIES_SENT     = 7'h13;

  localparam logic [31:0] CORE_RST     = 32'h1;
  localparam logic [31:0] LINK_RST     = 32'h2;
  localparam logic [31:0] OUT_CLK_STOP = 32'h4;

  // lanes of the build, selected by its define
`ifdef ZUERA_LANES
  localparam int LANES = `ZUERA_LANES;
`else
  localparam int LANES = 4;
`endif
  localparam logic [3:0] LANE_BITS = 4'((1 << LANES) - 1);

  localparam logic [31:0] ID_VALUE       = 32'h5A52_0000 | 32'(LANES);
  localparam logic [31:0] THRESH_RESET   = 32'h0004_0808;
  localparam logic [31:0] THRESH_NO_FOLD = 32'h00FF_FFFF;
  localparam logic [31:0] GEOM_RESET     = 32'h0055_3F6C;

  localparam int CORE_READY = 0;
  localparam int BIST_DONE  = 3;
  localparam int LINK_READY = 5;

  localparam realtime LINK_PERIOD      = 10.0;
  localparam realtime ENTRY_NS         = 80.0;
  localparam realtime NEVER            = 1.0e15;
  localparam realtime FRAME_TO_REQUEST = 2375.0;

  // Landing of a CTRL write in the link domain. The core takes a write
  // about three core cycles after the edge that samples bit 47 (two to four
  // here) and the bit reaches the link domain one to three link cycles
  // later. The nominal landing is the middle of what the two synchronizers
  // give: the third core edge, then the second link edge.
  localparam real TAKE_MIN     = 2.0;
  localparam real TAKE_MAX     = 4.0;
  localparam real TAKE_NOMINAL = 2.5;
  localparam real SYNC_MIN     = 1.0;
  localparam real SYNC_MAX     = 3.0;
  localparam real SYNC_NOMINAL = 1.5;

  localparam int MAX_RECORDS = 4096;
  localparam int MAX_ENTRIES = 4096;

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

  out_link_receiver u_receiver (
    .link_clk (lnk_in_clk),
    .clk      (lnk_out_clk),
    .valid    (lnk_out_valid),
    .sop      (lnk_out_sop),
    .data     (lnk_out_data)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  real core_period    = 7.142;
  real nominal_period = 7.142;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 7.142;
    nominal_period = core_period;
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
  // Port trace
  // --------------------------------------------------------------------------
  // One line for each time step in which a port changed, with the values at
  // the end of the step, so that two builds compare line by line. The
  // comparison starts where the first reset has acted on the forwarded
  // clock, the second rising edge of lnk_in_clk after rst_n falls.
  bit trace = 1'b0;

  initial trace = $test$plusargs("trace");

  always @(lnk_in_clk or lnk_in_valid or lnk_in_sop or lnk_in_data or lnk_out_clk or lnk_out_valid or
           lnk_out_sop or lnk_out_data or core_clk or scan_in or scan_out or spi_sclk or spi_cs_n or
           spi_mosi or spi_miso or rst_n or test_mode or scan_en)
    if (trace)
      $strobe("TRACE %0.3f in %b %b %b %h core %b rst %b test %b %b scan %h %h spi %b %b %b %b out %b %b %b %h",
              $realtime, lnk_in_clk, lnk_in_valid, lnk_in_sop, lnk_in_data, core_clk, rst_n, test_mode, scan_en,
              scan_in, scan_out, spi_sclk, spi_cs_n, spi_mosi, spi_miso, lnk_out_clk, lnk_out_valid, lnk_out_sop,
              lnk_out_data);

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
  // Outputs in reset
  // --------------------------------------------------------------------------
  realtime reset_low_time = 0.0;

  always @(posedge core_clk)
    if (u_receiver.armed && !rst_n && $realtime - reset_low_time > 30.0 && (lnk_out_valid !== 1'b0 || lnk_out_sop !== 1'b0))
      fail("lnk_out_valid or lnk_out_sop high while rst_n is low");

  // --------------------------------------------------------------------------
  // Register access
  // --------------------------------------------------------------------------
  logic [31:0] ctrl_value  = 32'h0;
  logic [3:0]  lane_enable = 4'h0;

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

  function automatic realtime taken_earliest(input realtime request);
    return request + TAKE_MIN * nominal_period;
  endfunction

  function automatic realtime taken_latest(input realtime request);
    return request + TAKE_MAX * nominal_period;
  endfunction

  function automatic realtime landing_earliest(input realtime request);
    return request + TAKE_MIN * nominal_period + SYNC_MIN * LINK_PERIOD;
  endfunction

  function automatic realtime landing_nominal(input realtime request);
    return request + TAKE_NOMINAL * nominal_period + SYNC_NOMINAL * LINK_PERIOD;
  endfunction

  function automatic realtime landing_latest(input realtime request);
    return request + TAKE_MAX * nominal_period + SYNC_MAX * LINK_PERIOD;
  endfunction

  // The exact landing: the core takes the write on the third core edge after
  // bit 47 (two-stage request synchronizer, then the register), and the
  // bit's two-stage synchronizer shows it on the second link edge after
  // that. It is worked out from the recorded edges once they have passed,
  // and given as -1 where an edge falls too close to decide.
  realtime core_rises [$];
  realtime link_rises [$];

  always @(posedge core_clk) begin
    core_rises.push_back($realtime);
    if (core_rises.size() > 256)
      void'(core_rises.pop_front());
  end

  always @(posedge lnk_in_clk) begin
    link_rises.push_back($realtime);
    if (link_rises.size() > 256)
      void'(link_rises.pop_front());
  end

  function automatic realtime nth_edge_after(input realtime from_time, input int count, input bit core);
    int seen;
    seen = 0;
    if ((core ? core_rises.size() : link_rises.size()) == 0 || (core ? core_rises[0] : link_rises[0]) > from_time)
      return -1.0;
    for (int i = 0; i < (core ? core_rises.size() : link_rises.size()); i++) begin
      realtime edge_time;
      edge_time = core ? core_rises[i] : link_rises[i];
      if (edge_time > from_time - 0.05 && edge_time < from_time + 0.05)
        return -1.0;
      if (edge_time > from_time) begin
        seen++;
        if (seen == count)
          return edge_time;
      end
    end
    return -1.0;
  endfunction

  function automatic realtime write_taken(input realtime request);
    return nth_edge_after(request, 3, 1'b1);
  endfunction

  function automatic realtime second_stage(input realtime request);
    realtime taken;
    taken = write_taken(request);
    return taken < 0.0 ? -1.0 : nth_edge_after(taken, 2, 1'b0);
  endfunction

  // the pad follows lnk_in_clk from this time on, checked back to it
  task automatic follow_since(input realtime from_time, input string what);
    foreach (u_receiver.missing_edges[i])
      if (u_receiver.missing_edges[i] >= from_time)
        fail($sformatf("%s: lnk_out_clk missed the edge at %0.1f ns", what, u_receiver.missing_edges[i]));
    u_receiver.follow_from = from_time;
  endtask

  task automatic expect_running(input realtime from_time, input realtime to_time, input string what);
    foreach (u_receiver.missing_edges[i])
      if (u_receiver.missing_edges[i] >= from_time && u_receiver.missing_edges[i] <= to_time)
        fail($sformatf("%s: lnk_out_clk missed the edge at %0.1f ns", what, u_receiver.missing_edges[i]));
  endtask

  // A CTRL write in two halves: launch returns at the start of the frame with
  // the time at which bit 47 will be sampled, so that a test can place
  // records and monitor windows around the write before it is taken.
  realtime ctrl_request = 0.0;
  bit      ctrl_busy    = 1'b0;

  task automatic launch_ctrl(input logic [31:0] value);
    if (value[2] && !ctrl_value[2])
      u_receiver.follow_from = NEVER;
    ctrl_busy = 1'b1;
    fork
      begin
        spi_write(REG_CTRL, value);
        ctrl_busy = 1'b0;
      end
    join_none
    while (spi_cs_n !== 1'b0)
      @(spi_cs_n);
    ctrl_request = $realtime + FRAME_TO_REQUEST;
  endtask

  // A cleared bit: the clock runs from the second edge after the second
  // stage takes it, whether it was stopped, in an entry or in a postamble.
  realtime ctrl_landing = -1.0;
  realtime ctrl_taken   = -1.0;

  task automatic finish_ctrl(input logic [31:0] value);
    wait (!ctrl_busy);
    if (u_spi.request_time - ctrl_request > 0.01 || ctrl_request - u_spi.request_time > 0.01)
      fail($sformatf("bench: CTRL write sampled bit 47 at %0.3f ns, expected %0.3f ns", u_spi.request_time, ctrl_request));
    ctrl_landing = second_stage(ctrl_request);
    ctrl_taken   = write_taken(ctrl_request);
    if (!value[2] && !value[1] && ctrl_value[2]) begin
      if (ctrl_landing < 0.0)
        follow_since(landing_latest(ctrl_request) + 2.0 * LINK_PERIOD + 1.0, "bit cleared");
      else
        follow_since(ctrl_landing + 2.0 * LINK_PERIOD - 0.1, "bit cleared");
    end
    ctrl_value = value;
  endtask

  task automatic ctrl_write(input logic [31:0] value);
    launch_ctrl(value);
    finish_ctrl(value);
  endtask

  task automatic configure(input logic [3:0] lanes, input logic [31:0] thresh, input string what);
    logic [31:0] status;
    spi_write(REG_THRESH, thresh);
    spi_write(REG_GEOM, GEOM_RESET);
    spi_write(REG_LANE_EN, {28'h0, lanes});
    if ((lanes & lane_enable) != 4'h0)
      spi_write(REG_CMD, 32'h1);
    lane_enable = lanes & LANE_BITS;
    status = '0;
    for (int poll = 0; poll < 100 && !status[CORE_READY]; poll++)
      spi_read(REG_STATUS, status);
    if (!status[CORE_READY] || status[11:8] !== lane_enable)
      fail($sformatf("%s: STATUS 0x%08h, expected CORE_READY with lanes %b", what, status, lane_enable));
  endtask

  // --------------------------------------------------------------------------
  // Records and entries
  // --------------------------------------------------------------------------
  function automatic logic [63:0] fail_record(input logic [3:0] bank, input logic [17:0] row, input logic [9:0] column, input logic [15:0] mask);
    return {mask, 4'h0, column, row, 8'h00, bank, 4'h1};
  endfunction

  function automatic logic [63:0] marker_record(input logic [15:0] tag);
    return {tag, 44'h0, 4'h2};
  endfunction

  function automatic logic [63:0] marker_entry(input logic [15:0] tag);
    return {2'b11, 6'h00, 8'h00, 16'h0000, 16'h0000, tag};
  endfunction

  // one fail bit at a fresh address, far under the thresholds: one cell entry
  function automatic logic [63:0] burst_record(input int index);
    return fail_record(4'(index), 18'(index * 4099 + 17), 10'(index * 7 + 3), 16'h0001 << (index % 16));
  endfunction

  function automatic logic [63:0] cell_entry(input logic [63:0] record);
    return {2'b10, record[7:4], record[33:16], record[43:34], 14'h0, record[63:48]};
  endfunction

  function automatic string entry_text(input logic [63:0] entry);
    return $sformatf("%s 0x%016h", kind_name(entry), entry);
  endfunction

  // --------------------------------------------------------------------------
  // Waiting on the output link
  // --------------------------------------------------------------------------
  task automatic wait_entries(input int count, input realtime limit, input string what);
    while (u_receiver.entries.size() < count) begin
      if ($realtime > limit)
        fail($sformatf("%s: %0d entries received, %0d expected", what, u_receiver.entries.size(), count));
      #10.0;
    end
  endtask

  task automatic wait_stopped(input realtime limit, input string what);
    while (!u_receiver.stopped) begin
      if ($realtime > limit)
        fail($sformatf("%s: lnk_out_clk still runs at %0.1f ns", what, $realtime));
      @(posedge lnk_in_clk);
      #1.0;
    end
  endtask

  task automatic expect_quiet(input realtime span, input string what);
    longint edges;
    edges = u_receiver.edges;
    #(span);
    if (u_receiver.edges != edges)
      fail($sformatf("%s: lnk_out_clk gave %0d rising edges", what, u_receiver.edges - edges));
  endtask

  task automatic expect_list(input string what, input int first, input logic [63:0] want [$]);
    int count;
    count = u_receiver.entries.size() - first;
    for (int i = 0; i < want.size() || i < count; i++) begin
      if (i >= count)
        fail($sformatf("%s: %0d entries received, expected %0d, first missing %s", what, count, want.size(), entry_text(want[i])));
      if (i >= want.size() || u_receiver.entries[first + i] !== want[i])
        fail($sformatf("%s: entry %0d is %s, expected %s", what, i, entry_text(u_receiver.entries[first + i]),
                       i < want.size() ? entry_text(want[i]) : "none"));
    end
  endtask

  // The received entries from first on are want with one run of at most
  // max_missing entries left out; the length of that run is returned.
  task automatic expect_list_with_gap(input string what, input int first, input logic [63:0] want [$],
                                      input int max_missing, output int missing);
    int count;
    int head;
    count   = u_receiver.entries.size() - first;
    head    = 0;
    while (head < count && head < want.size() && u_receiver.entries[first + head] === want[head])
      head++;
    missing = want.size() - count;
    if (missing < 0 || missing > max_missing)
      fail($sformatf("%s: %0d entries received of %0d, more than %0d lost or extra entries", what, count, want.size(), max_missing));
    for (int i = head; i < count; i++)
      if (u_receiver.entries[first + i] !== want[i + missing])
        fail($sformatf("%s: entry %0d is %s, expected %s after %0d lost entries", what, i,
                       entry_text(u_receiver.entries[first + i]), entry_text(want[i + missing]), missing));
  endtask

  // entry index whose first beat is captured after the given time
  function automatic int entry_after(input realtime from_time);
    for (int i = 0; i < u_receiver.entries.size(); i++)
      if (u_receiver.entry_first[i] > from_time)
        return i;
    return -1;
  endfunction

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------
  // The clock starts on the second rising edge after a reset asserts, the
  // third at most, which is taken for an assertion within 1 ns of an edge.
  function automatic realtime reset_start(input realtime asserted);
    realtime edge_time;
    edge_time = u_receiver.ref_rise + LINK_PERIOD;
    if (edge_time - asserted < 1.0)
      edge_time += LINK_PERIOD;
    return edge_time + LINK_PERIOD - 0.1;
  endfunction

  task automatic assert_rst_n();
    rst_n          = 1'b0;
    reset_low_time = $realtime;
    if (u_receiver.armed)
      u_receiver.follow_from = reset_start($realtime);
  endtask

  task automatic chip_reset();
    longint edges;
    u_receiver.cut_allowed = 1'b1;
    u_receiver.exact       = 1'b0;
    #0.37;
    assert_rst_n();
    edges = u_receiver.edges;
    repeat (2)
      @(posedge lnk_in_clk);
    if (!u_receiver.armed && trace)
      $display("TRACE FROM %0.3f", $realtime);
    @(posedge lnk_in_clk);
    #1.0;
    u_receiver.test_mode_on = 1'b0;
    u_receiver.run_from     = NEVER;
    if (!u_receiver.armed) begin
      u_receiver.armed       = 1'b1;
      u_receiver.follow_from = $realtime;
    end
    repeat (9)
      @(posedge lnk_in_clk);
    #1.19;
    if (u_receiver.edges - edges < 10)
      fail($sformatf("lnk_out_clk gave %0d edges in 12 lnk_in_clk cycles of reset", u_receiver.edges - edges));
    rst_n                  = 1'b1;
    ctrl_value             = 32'h0;
    lane_enable            = 4'h0;
    u_receiver.cut_allowed = 1'b0;
    repeat (4)
      @(posedge lnk_in_clk);
  endtask

  // the bit set with the link idle: the last edge comes five to seven link
  // periods after the write is taken
  task automatic set_stop_idle(input string what);
    realtime request;
    realtime last_edge;
    ctrl_write(ctrl_value | OUT_CLK_STOP);
    request = ctrl_request;
    wait_stopped(taken_latest(request) + 200.0, what);
    last_edge = u_receiver.stop_time - LINK_PERIOD;
    if (last_edge < taken_earliest(request) + 5.0 * LINK_PERIOD - 0.5 ||
        last_edge > taken_latest(request) + 7.0 * LINK_PERIOD + 0.5)
      fail($sformatf("%s: last edge of lnk_out_clk %0.1f ns after bit 47 of the write, outside %0.1f to %0.1f ns", what,
                     last_edge - request, taken_earliest(request) + 5.0 * LINK_PERIOD - request,
                     taken_latest(request) + 7.0 * LINK_PERIOD - request));
    if (ctrl_taken >= 0.0 && (last_edge < ctrl_taken + 5.0 * LINK_PERIOD - 0.5 || last_edge > ctrl_taken + 7.0 * LINK_PERIOD + 0.5))
      fail($sformatf("%s: last edge of lnk_out_clk %0.1f ns after the write was taken, not five to seven link periods",
                     what, last_edge - ctrl_taken));
    if (ctrl_landing >= 0.0 && (last_edge - ctrl_landing > 4.0 * LINK_PERIOD + 0.5 || last_edge - ctrl_landing < 4.0 * LINK_PERIOD - 0.5))
      fail($sformatf("%s: last edge of lnk_out_clk %0.1f ns after the second stage took the bit, not four link cycles",
                     what, last_edge - ctrl_landing));
    $display("%s: last edge of lnk_out_clk %0.1f ns after bit 47 of the write, %0.1f ns after the second stage",
             what, last_edge - request, last_edge - ctrl_landing);
  endtask

  // the bit cleared with the clock stopped: it starts on the second edge
  // after the bit reaches the link domain and then runs
  task automatic clear_stop_idle(input string what);
    realtime request;
    if (!u_receiver.stopped)
      fail($sformatf("%s: lnk_out_clk runs before the bit is cleared", what));
    ctrl_write(ctrl_value & ~OUT_CLK_STOP);
    request = ctrl_request;
    while ($realtime < landing_latest(request) + 3.0 * LINK_PERIOD)
      #5.0;
    if (u_receiver.stopped || u_receiver.start_time < landing_earliest(request) + 2.0 * LINK_PERIOD - 0.5 ||
        u_receiver.start_time > landing_latest(request) + 2.0 * LINK_PERIOD + 0.5 ||
        (ctrl_landing >= 0.0 && (u_receiver.start_time - ctrl_landing > 2.0 * LINK_PERIOD + 0.5 ||
                                 u_receiver.start_time - ctrl_landing < 2.0 * LINK_PERIOD - 0.5)))
      fail($sformatf("%s: lnk_out_clk did not start on the second edge after the cleared bit reached the link domain", what));
    $display("%s: lnk_out_clk started %0.1f ns after bit 47 of the write, %0.1f ns after the second stage",
             what, u_receiver.start_time - request, u_receiver.start_time - ctrl_landing);
  endtask

  // --------------------------------------------------------------------------
  // Aimed writes
  // --------------------------------------------------------------------------
  // The records are pushed so that the write's nominal landing in the link
  // domain falls offset ns after the edge that drives the first beat of the
  // first record's entry, given the latency from push to that edge.
  logic [63:0] aim_records [$];
  int          aim_idle    = 0;
  realtime     aim_push    = 0.0;

  task automatic aimed_write(input logic [31:0] value, input realtime offset, input realtime latency);
    realtime push_time;
    launch_ctrl(value);
    push_time = landing_nominal(ctrl_request) - offset - latency;
    if (push_time < $realtime)
      fail("bench: an aimed write cannot be reached");
    #(push_time - $realtime);
    aim_push = $realtime;
    foreach (aim_records[i])
      u_source.push_record(i == 0 ? 0 : aim_idle, aim_records[i]);
    finish_ctrl(value);
  endtask

  // push to the edge that drives the first beat
  task automatic measure_latency(input logic [63:0] record, input logic [63:0] entry, output realtime latency);
    int      first;
    realtime push_time;
    first     = u_receiver.entries.size();
    push_time = $realtime;
    u_source.push_record(0, record);
    wait_entries(first + 1, $realtime + 5000.0, "latency");
    if (u_receiver.entries[first] !== entry)
      fail($sformatf("latency: entry %s, expected %s", entry_text(u_receiver.entries[first]), entry_text(entry)));
    latency = u_receiver.entry_first[first] - LINK_PERIOD - push_time;
  endtask

  // Where a landing falls against an entry whose first beat was captured at
  // first_capture: 0 to 7 while beat n is on the pins, 8 from the capture of
  // the last beat to the fourth postamble edge, where the gate closes (9 at
  // that edge alone), and 10 outside.
  localparam int CLOSING = 9;
  localparam int OUTSIDE = 10;

  function automatic int landing_position(input realtime landing, input realtime first_capture);
    realtime offset;
    offset = landing - (first_capture - LINK_PERIOD);
    if (offset >= -0.5 && offset < ENTRY_NS - 0.5)
      return int'($floor((offset + 0.5) / LINK_PERIOD));
    if (offset >= ENTRY_NS - 0.5 && offset < ENTRY_NS + 4.0 * LINK_PERIOD + 0.5)
      return 8;
    return OUTSIDE;
  endfunction

  function automatic string position_name(input int position);
    if (position < 8)
      return $sformatf("beat %0d", position);
    return position == 8 ? "postamble" : position == CLOSING ? "closing edge" : "outside";
  endfunction

  // --------------------------------------------------------------------------
  // Case files
  // --------------------------------------------------------------------------
  logic [31:0] case_cfg [0:7];
  logic [79:0] case_rec [0:MAX_RECORDS-1];
  logic [63:0] case_exp [0:MAX_ENTRIES-1];
  int          case_records = 0;
  int          case_entries = 0;

  task automatic load_case(input string name);
    string base;
    base = {"tests/cases/", name};
    foreach (case_cfg[i])
      case_cfg[i] = '1;
    foreach (case_rec[i])
      case_rec[i] = '1;
    foreach (case_exp[i])
      case_exp[i] = '1;
    $readmemh({base, ".cfg.hex"}, case_cfg);
    $readmemh({base, ".rec.hex"}, case_rec);
    $readmemh({base, ".exp.hex"}, case_exp);
    case_records = int'(case_cfg[3]);
    case_entries = int'(case_cfg[4]);
    if (case_cfg[7] !== 32'h0 || case_cfg[6][0] !== 1'b1)
      fail($sformatf("%s: configuration file short or not an exact case", name));
    if (case_records < 1 || case_records > MAX_RECORDS || case_entries > MAX_ENTRIES)
      fail($sformatf("%s: %0d records and %0d entries are outside the bench's range", name, case_records, case_entries));
    if (case_rec[case_records-1] === '1 || case_exp[case_entries-1] === '1)
      fail($sformatf("%s: record or entry file is short", name));
  endtask

  function automatic void compare_lists(input string what, input int step, input string kind,
                                        input logic [63:0] want [$], input int want_first, input int want_count,
                                        input logic [63:0] got [$], input int got_first, input int got_count);
    for (int i = 0; i < want_count || i < got_count; i++) begin
      if (i >= got_count)
        fail($sformatf("%s: step %0d lacks %s entry %0d, expected %s", what, step, kind, i, entry_text(want[want_first + i])));
      if (i >= want_count)
        fail($sformatf("%s: step %0d has an extra %s entry %s", what, step, kind, entry_text(got[got_first + i])));
      if (got[got_first + i] !== want[want_first + i])
        fail($sformatf("%s: step %0d %s entry %0d is %s, expected %s", what, step, kind, i,
                       entry_text(got[got_first + i]), entry_text(want[want_first + i])));
    end
  endfunction

  // units and cells in order within each step, markers exact
  function automatic void compare_steps(input string what, input entry_steps want, input entry_steps got);
    if (want.steps() != got.steps())
      fail($sformatf("%s: %0d steps received, %0d expected", what, got.steps(), want.steps()));
    for (int step = 0; step < want.steps(); step++) begin
      compare_lists(what, step, "unit", want.units, want.unit_first[step], want.unit_count[step],
                    got.units, got.unit_first[step], got.unit_count[step]);
      compare_lists(what, step, "cell", want.cells, want.cell_first[step], want.cell_count[step],
                    got.cells, got.cell_first[step], got.cell_count[step]);
      if (want.has_marker[step] != got.has_marker[step] || got.marker[step] !== want.marker[step])
        fail($sformatf("%s: step %0d marker is %s, expected %s", what, step, entry_text(got.marker[step]),
                       entry_text(want.marker[step])));
    end
  endfunction

  task automatic run_case(input string name);
    entry_steps  want;
    entry_steps  got;
    logic [63:0] expected [$];
    logic [63:0] received [$];
    int          first;
    load_case(name);
    extend_watchdog(200000.0 + case_records * 400.0 + case_entries * 2.0 * ENTRY_NS);
    configure(case_cfg[0][3:0], case_cfg[1], name);
    spi_write(REG_GEOM, case_cfg[2]);
    first = u_receiver.entries.size();
    for (int i = 0; i < case_records; i++)
      u_source.push_record(int'(case_rec[i][79:64]), case_rec[i][63:0]);
    for (int i = 0; i < case_entries; i++)
      expected.push_back(case_exp[i]);
    wait_entries(first + case_entries, $realtime + 20000.0 + case_records * 80.0 + case_entries * 2.0 * ENTRY_NS, name);
    #2000.0;
    for (int i = first; i < u_receiver.entries.size(); i++)
      received.push_back(u_receiver.entries[i]);
    want = new();
    got  = new();
    want.build(expected);
    got.build(received);
    compare_steps(name, want, got);
    $display("case %s: %0d entries in %0d steps as expected", name, received.size(), got.steps());
  endtask

  // --------------------------------------------------------------------------
  // Sparse entries with the bit set
  // --------------------------------------------------------------------------
  // The core and link clocks come back to the same phase after the least
  // common multiple of their periods, so a record pushed that much later
  // into an idle chip reaches the transmitter on the same link edge.
  function automatic realtime phase_repeat();
    longint core_ps;
    longint a;
    longint b;
    longint r;
    core_ps = longint'(nominal_period * 1000.0);
    a       = core_ps;
    b       = 10000;
    while (b != 0) begin
      r = a % b;
      a = b;
      b = r;
    end
    return real'(core_ps / a * 10000) / 1000.0;
  endfunction

  task automatic push_at(input realtime at, input logic [15:0] tag);
    if (at < $realtime)
      fail("bench: a record was due in the past");
    #(at - $realtime);
    u_source.push_record(0, marker_record(tag));
  endtask

  // An entry after a stop leaves two link cycles later than with the bit
  // clear; one that comes while the clock runs is not delayed.
  task automatic check_start_delay();
    realtime repeat_ns;
    realtime start;
    realtime reference;
    realtime delayed;
    realtime running;
    int      first;

    repeat_ns = phase_repeat();
    if (repeat_ns > 200000.0)
      fail($sformatf("bench: the clocks repeat their phases only every %0.1f us", repeat_ns / 1000.0));
    first = u_receiver.entries.size();
    start = $realtime + 1.0;
    push_at(start, 16'h0180);
    wait_entries(first + 1, $realtime + 5000.0, "start delay");
    reference = u_receiver.entry_first[first];
    #500.0;

    set_stop_idle("start delay");
    push_at(start + repeat_ns, 16'h0181);
    wait_entries(first + 2, $realtime + 5000.0, "start delay");
    delayed = u_receiver.entry_first[first + 1] - repeat_ns;
    wait_stopped($realtime + 500.0, "start delay");

    push_at(start + 2.0 * repeat_ns - 10.0 * LINK_PERIOD, 16'h0182);
    push_at(start + 2.0 * repeat_ns, 16'h0183);
    wait_entries(first + 4, $realtime + 5000.0, "start delay");
    running = u_receiver.entry_first[first + 3] - 2.0 * repeat_ns;
    wait_stopped($realtime + 500.0, "start delay");
    expect_list("start delay", first, '{marker_entry(16'h0180), marker_entry(16'h0181), marker_entry(16'h0182),
                                        marker_entry(16'h0183)});
    $display("start delay: an entry after a stop %0.1f ns later than with the bit clear, one on a running clock %0.1f ns",
             delayed - reference, running - reference);
    if (delayed - reference > 2.0 * LINK_PERIOD + 0.5 || delayed - reference < 2.0 * LINK_PERIOD - 0.5)
      fail($sformatf("an entry after a stop left %0.1f ns later than with the bit clear, not two link cycles", delayed - reference));
    if (u_receiver.entry_preamble[first + 3] != -1 || running - reference > 0.5 || reference - running > 0.5)
      fail($sformatf("an entry on a running clock left %0.1f ns later than with the bit clear", running - reference));
  endtask

  task automatic test_sparse();
    logic [63:0] want [$];
    logic [31:0] status;
    int          first;
    int          spacing [$];
    int          after_stop;
    int          in_postamble;
    longint      edges;
    realtime     quiet_from;

    chip_reset();
    extend_watchdog(2.0e6);
    expect_reg(REG_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after rst_n");
    #2000.0;

    set_stop_idle("bit set on an idle link");
    expect_reg(REG_CTRL, OUT_CLK_STOP, 32'hFFFF_FFFF, "CTRL with OUT_CLK_STOP");
    u_receiver.exact = 1'b1;
    clear_stop_idle("bit cleared for the start delay");
    u_receiver.exact = 1'b0;
    check_start_delay();
    u_receiver.exact = 1'b1;

    // markers at spacings that end the postamble at every edge
    spacing = '{30, 60, 9, 10, 11, 12, 13, 14, 15, 16, 17, 18, 20, 24, 9, 9, 40, 13, 12, 14};
    first   = u_receiver.entries.size();
    foreach (spacing[i]) begin
      u_source.push_record(spacing[i] - 4, marker_record(16'h0100 + 16'(i)));
      want.push_back(marker_entry(16'h0100 + 16'(i)));
    end
    wait_entries(first + want.size(), $realtime + 20000.0, "sparse");
    wait_stopped($realtime + 200.0, "sparse");
    expect_list("sparse", first, want);

    after_stop   = 0;
    in_postamble = 0;
    for (int i = first; i < u_receiver.entries.size(); i++)
      if (u_receiver.entry_preamble[i] == 2)
        after_stop++;
      else if (i > first && u_receiver.entry_first[i] - u_receiver.entry_last[i - 1] > LINK_PERIOD + 0.5)
        in_postamble++;
    $display("sparse: %0d entries, %0d after a stop, %0d started in a postamble, %0d postambles",
             want.size(), after_stop, in_postamble, u_receiver.postambles.size());
    if (after_stop < 5 || in_postamble < 3)
      fail("sparse: the spacings did not give entries both after stops and inside postambles");

    // configuration, clears and BIST send no entry, so the clock stays stopped
    edges      = u_receiver.edges;
    quiet_from = $realtime;
    configure(4'hF, THRESH_RESET, "sparse");
    spi_write(REG_CMD, 32'h1);
    status = '0;
    for (int poll = 0; poll < 100 && !status[CORE_READY]; poll++)
      spi_read(REG_STATUS, status);
    spi_write(REG_CMD, 32'h2);
    status = '0;
    for (int poll = 0; poll < 200 && !status[BIST_DONE]; poll++)
      spi_read(REG_STATUS, status);
    if (!status[BIST_DONE] || status[4])
      fail($sformatf("sparse: STATUS 0x%08h after BIST", status));
    for (int poll = 0; poll < 100 && !status[CORE_READY]; poll++)
      spi_read(REG_STATUS, status);
    if (u_receiver.edges != edges)
      fail($sformatf("sparse: lnk_out_clk gave %0d edges in configuration, clears and BIST", u_receiver.edges - edges));
    $display("sparse: no edge of lnk_out_clk in %0.1f us of configuration, clears and BIST", ($realtime - quiet_from) / 1000.0);

    // one more entry, then the bit cleared on the stopped clock
    first = u_receiver.entries.size();
    u_source.push_record(0, marker_record(16'h01FF));
    wait_entries(first + 1, $realtime + 5000.0, "sparse");
    wait_stopped($realtime + 200.0, "sparse");
    expect_list("sparse after BIST", first, '{marker_entry(16'h01FF)});
    u_receiver.exact = 1'b0;
    clear_stop_idle("bit cleared on a stopped clock");
    expect_reg(REG_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after the clear");

    // reserved bits read 0 beside the bit
    ctrl_write(32'hFFFF_FFF8 | OUT_CLK_STOP);
    expect_reg(REG_CTRL, OUT_CLK_STOP, 32'hFFFF_FFFF, "CTRL written with reserved bits");
    wait_stopped($realtime + 500.0, "bit set with reserved bits");
    clear_stop_idle("bit cleared again");
    #2000.0;
  endtask

  // --------------------------------------------------------------------------
  // Back-to-back entries with the bit set
  // --------------------------------------------------------------------------
  task automatic burst(input int count, input logic [15:0] tag, output logic [63:0] want [$]);
    want.delete();
    for (int i = 0; i < count; i++) begin
      u_source.push_record(0, burst_record(i));
      want.push_back(cell_entry(burst_record(i)));
    end
    u_source.push_record(0, marker_record(tag));
    want.push_back(marker_entry(tag));
  endtask

  // gaps in link cycles between entries after the first
  function automatic int gap_cycles(input int first, input int count);
    int gaps;
    gaps = 0;
    for (int i = first + 1; i < first + count; i++)
      gaps += int'((u_receiver.entry_first[i] - u_receiver.entry_last[i - 1]) / LINK_PERIOD) - 1;
    return gaps;
  endfunction

  task automatic test_backlog();
    logic [63:0] want [$];
    int          first;
    int          gaps_clear;
    int          gaps_set;

    chip_reset();
    extend_watchdog(2.0e6);
    configure(4'hF, THRESH_NO_FOLD, "backlog");

    // reference burst with the bit clear
    first = u_receiver.entries.size();
    burst(64, 16'h0200, want);
    wait_entries(first + want.size(), $realtime + 20000.0, "backlog, bit clear");
    #500.0;
    expect_list("backlog, bit clear", first, want);
    gaps_clear = gap_cycles(first, want.size());

    // the same burst with the bit set
    set_stop_idle("backlog");
    u_receiver.exact = 1'b1;
    first = u_receiver.entries.size();
    burst(64, 16'h0201, want);
    wait_entries(first + want.size(), $realtime + 20000.0, "backlog");
    wait_stopped($realtime + 200.0, "backlog");
    expect_list("backlog", first, want);
    gaps_set = gap_cycles(first, want.size());
    $display("backlog: %0d entries, %0d idle link cycles between them with the bit clear, %0d with it set",
             want.size(), gaps_clear, gaps_set);
    if (u_receiver.entry_preamble[first] != 2)
      fail("backlog: the first entry of the burst did not start after a stop");
    if (gaps_set > gaps_clear)
      fail("backlog: entries of a backlog were delayed with the bit set");

    // a model case with the bit set
    run_case("marker_order");
    wait_stopped($realtime + 200.0, "marker_order");
    u_receiver.exact = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Changes of the bit at every beat and in the postamble
  // --------------------------------------------------------------------------
  int hits [0:1][0:10];

  task automatic phase_trial(input bit set, input realtime offset, input realtime latency, input logic [15:0] tag,
                             output realtime measured);
    int      first;
    int      position;
    realtime landing;
    realtime last_capture;
    realtime expected_stop;
    string   what;

    what  = $sformatf("%s at %0.1f ns, tag 0x%04h", set ? "bit set" : "bit cleared", offset, tag);
    first = u_receiver.entries.size();
    aim_records.delete();
    aim_records.push_back(marker_record(tag));
    aimed_write(set ? OUT_CLK_STOP : 32'h0, offset, latency);
    landing = ctrl_landing >= 0.0 ? ctrl_landing : landing_nominal(ctrl_request);
    wait_entries(first + 1, $realtime + 5000.0, what);
    expect_list(what, first, '{marker_entry(tag)});
    last_capture = u_receiver.entry_last[first];
    measured     = u_receiver.entry_first[first] - LINK_PERIOD - aim_push;
    position     = landing_position(landing, u_receiver.entry_first[first]);
    hits[set][position]++;
    if (position == 8 && landing > last_capture + 3.5 * LINK_PERIOD)
      hits[set][CLOSING]++;

    // set: the gate closes four cycles after the later of the link's last
    // busy cycle and the landing; cleared: followed from the landing on
    if (set) begin
      expected_stop = last_capture + 5.0 * LINK_PERIOD;
      if (landing + 5.0 * LINK_PERIOD > expected_stop)
        expected_stop = landing + 5.0 * LINK_PERIOD;
      wait_stopped(expected_stop + 1.0, what);
      if (u_receiver.stop_time < last_capture)
        fail($sformatf("%s: no stop after the entry", what));
      if (ctrl_landing >= 0.0 && (u_receiver.stop_time > expected_stop + 0.5 || u_receiver.stop_time < expected_stop - 0.5))
        fail($sformatf("%s: lnk_out_clk stopped %0.1f ns after the last beat, expected %0.1f ns", what,
                       u_receiver.stop_time - last_capture, expected_stop - last_capture));
    end else begin
      while ($realtime < u_receiver.follow_from + 200.0 || $realtime < last_capture + 200.0)
        #10.0;
    end
    $display("%s: second stage at %s%s, preamble %0d, stop %0.1f ns after the last beat", what, position_name(position),
             position == 8 && landing > last_capture + 3.5 * LINK_PERIOD ? " (closing edge)" : "",
             u_receiver.entry_preamble[first], set ? u_receiver.stop_time - last_capture : 0.0);
  endtask

  task automatic test_phases();
    realtime latency [0:1];
    realtime measured;
    realtime offset;
    int      trials;
    bit      missing;

    chip_reset();
    extend_watchdog(3.0e6);
    measure_latency(marker_record(16'h0300), marker_entry(16'h0300), latency[1]);
    #300.0;
    set_stop_idle("phases");
    measure_latency(marker_record(16'h0301), marker_entry(16'h0301), latency[0]);
    wait_stopped($realtime + 300.0, "phases");
    $display("phases: %0.1f ns from push to the first beat's edge on a running clock, %0.1f ns on a stopped one",
             latency[1], latency[0]);

    // targets: beats 0 to 7, postamble, closing edge, before and after
    foreach (hits[s, p])
      hits[s][p] = 0;
    trials = 0;
    for (int pass = 0; pass < 8; pass++) begin
      for (int target = 0; target < 12; target++) begin
        if (pass > 0 && (target > CLOSING || (hits[0][target] > 0 && hits[1][target] > 0)))
          continue;
        if (target < 8)
          offset = target * LINK_PERIOD + 5.0 + (pass % 3 - 1) * 2.7;
        else if (target == 8)
          offset = ENTRY_NS + 5.0 + pass * 7.3;
        else if (target == CLOSING)
          offset = ENTRY_NS + 4.0 * LINK_PERIOD + (pass % 3 - 1) * 4.1;
        else if (target == OUTSIDE)
          offset = -45.0 - pass * 5.1;
        else
          offset = ENTRY_NS + 90.0;
        // the clock is stopped here, so a clear comes first
        phase_trial(1'b0, offset, latency[0], 16'h0310 + 16'(trials), measured);
        latency[0] = 0.5 * (latency[0] + measured);
        phase_trial(1'b1, offset + (pass % 2) * 1.3, latency[1], 16'h0311 + 16'(trials), measured);
        latency[1] = 0.5 * (latency[1] + measured);
        trials += 2;
      end
      missing = 1'b0;
      for (int p = 0; p <= CLOSING; p++)
        if (hits[0][p] == 0 || hits[1][p] == 0)
          missing = 1'b1;
      if (!missing)
        break;
    end

    for (int s = 1; s >= 0; s--)
      $display("phases: bit %s at beat 0..7, postamble (closing edge), outside: %0d %0d %0d %0d %0d %0d %0d %0d, %0d (%0d), %0d",
               s ? "set" : "cleared", hits[s][0], hits[s][1], hits[s][2], hits[s][3], hits[s][4], hits[s][5],
               hits[s][6], hits[s][7], hits[s][8], hits[s][CLOSING], hits[s][OUTSIDE]);
    for (int s = 0; s < 2; s++)
      for (int p = 0; p <= CLOSING; p++)
        if (hits[s][p] == 0)
          fail($sformatf("phases: no write %s the bit reached the link domain at %s in %0d trials", s ? "setting" : "clearing",
                         position_name(p), trials));
  endtask

  // --------------------------------------------------------------------------
  // rst_n with the bit set
  // --------------------------------------------------------------------------
  task automatic test_rst_n();
    logic [63:0] want [$];
    logic [31:0] markers;
    int          first;
    int          cuts;
    int          stops;
    longint      edges;

    chip_reset();
    extend_watchdog(2.0e6);

    // on a stopped clock
    set_stop_idle("rst_n");
    #500.3;
    assert_rst_n();
    edges = u_receiver.edges;
    #120.0;
    if (u_receiver.edges - edges < 11)
      fail($sformatf("rst_n on a stopped clock: %0d edges of lnk_out_clk in 120 ns of reset", u_receiver.edges - edges));
    rst_n      = 1'b1;
    ctrl_value = 32'h0;
    expect_reg(REG_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after rst_n on a stopped clock");
    #2000.0;

    // in mid-entry
    set_stop_idle("rst_n");
    u_receiver.exact = 1'b1;
    first = u_receiver.entries.size();
    cuts  = u_receiver.cut_entries;
    u_source.push_record(0, marker_record(16'h0400));
    while (u_receiver.beat != 4)
      #1.0;
    #3.1;
    u_receiver.cut_allowed = 1'b1;
    u_receiver.exact       = 1'b0;
    assert_rst_n();
    edges = u_receiver.edges;
    #150.7;
    if (u_receiver.edges - edges < 14)
      fail($sformatf("rst_n in mid-entry: %0d edges of lnk_out_clk in 150.7 ns of reset", u_receiver.edges - edges));
    rst_n      = 1'b1;
    ctrl_value = 32'h0;
    stops      = u_receiver.stops;

    // entries at once after the reset; the first record may meet the link
    // domain leaving reset
    for (int i = 1; i <= 3; i++)
      u_source.push_record(i == 1 ? 0 : 4, marker_record(16'h0400 + 16'(i)));
    wait_entries(first + 2, $realtime + 5000.0, "after rst_n");
    #1000.0;
    u_receiver.cut_allowed = 1'b0;
    if (u_receiver.cut_entries != cuts + 1)
      fail($sformatf("rst_n in mid-entry: %0d entries cut, expected one", u_receiver.cut_entries - cuts));
    for (int i = u_receiver.entries.size() == first + 2 ? 2 : 1; i <= 3; i++)
      want.push_back(marker_entry(16'h0400 + 16'(i)));
    expect_list("after rst_n", first, want);
    if (u_receiver.stops != stops)
      fail("after rst_n: lnk_out_clk stopped");
    spi_read(REG_MARKERS, markers);
    if (markers != 32'(want.size()))
      fail($sformatf("after rst_n: MARKERS is %0d, %0d entries received", markers, want.size()));
    expect_reg(REG_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after rst_n in mid-entry");
    $display("rst_n: entry cut, clock ran in reset, %0d of 3 records after it taken, CTRL 0", want.size());

    // the bit works again
    #1000.0;
    set_stop_idle("after rst_n");
    u_receiver.exact = 1'b1;
    first = u_receiver.entries.size();
    u_source.push_record(0, marker_record(16'h0410));
    wait_entries(first + 1, $realtime + 5000.0, "after rst_n");
    wait_stopped($realtime + 200.0, "after rst_n");
    expect_list("bit set again after rst_n", first, '{marker_entry(16'h0410)});
    if (u_receiver.entry_preamble[first] != 2)
      fail("after rst_n: the entry did not start after a stop");
  endtask

  // --------------------------------------------------------------------------
  // CTRL.LINK_RST with the bit set
  // --------------------------------------------------------------------------
  // The link reset asserts when the write is taken, and the clock runs from
  // the second edge after that.
  function automatic realtime reset_held_from(input realtime request);
    realtime taken;
    taken = ctrl_taken < 0.0 ? -1.0 : nth_edge_after(ctrl_taken, 2, 1'b0);
    return taken < 0.0 ? taken_latest(request) + 3.0 * LINK_PERIOD : taken - 0.1;
  endfunction

  // After the release the link domain leaves reset on the second link edge
  // after the write is taken; the pad then gives exactly six rising edges.
  task automatic check_six_edges(input realtime request, input longint edges, input string what);
    realtime taken;
    realtime release_edge;
    int      count;
    count        = int'(u_receiver.edges - edges);
    taken        = ctrl_taken;
    release_edge = taken < 0.0 ? -1.0 : nth_edge_after(taken, 2, 1'b0);
    $display("%s: %0d edges of lnk_out_clk from bit 47 of the release, last %0.1f ns after the link domain left reset",
             what, count, u_receiver.stop_time - LINK_PERIOD - release_edge);
    if (count < $floor(TAKE_MIN * nominal_period / LINK_PERIOD) + 8 || count > $ceil(TAKE_MAX * nominal_period / LINK_PERIOD) + 8)
      fail($sformatf("%s: %0d edges from bit 47 of the release to the stop, not six after the link domain left reset", what, count));
    if (release_edge >= 0.0) begin
      expect_running(release_edge, release_edge + 6.0 * LINK_PERIOD, what);
      if (u_receiver.stop_time > release_edge + 7.0 * LINK_PERIOD + 0.5 || u_receiver.stop_time < release_edge + 7.0 * LINK_PERIOD - 0.5)
        fail($sformatf("%s: lnk_out_clk gave %0.0f rising edges after the link domain left reset, not six", what,
                       (u_receiver.stop_time - release_edge) / LINK_PERIOD - 1.0));
    end
  endtask

  task automatic test_link_rst();
    logic [63:0] want [$];
    logic [31:0] sent;
    realtime     latency;
    realtime     request;
    realtime     resumed;
    int          first;
    int          cuts;
    int          missing;
    int          position;
    int          after;
    longint      edges;
    longint      beats;
    realtime     held;
    realtime     taken;

    chip_reset();
    extend_watchdog(2.0e6);
    configure(4'hF, THRESH_NO_FOLD, "link_rst");
    set_stop_idle("link_rst");

    // on a stopped clock: it runs in the reset, then gives exactly six edges
    // after the link domain leaves reset on the second edge after the write
    launch_ctrl(OUT_CLK_STOP | LINK_RST);
    u_receiver.run_from  = taken_latest(ctrl_request) + 2.0 * LINK_PERIOD;
    u_receiver.run_until = NEVER;
    finish_ctrl(OUT_CLK_STOP | LINK_RST);
    held = reset_held_from(ctrl_request);
    expect_reg(REG_CTRL, OUT_CLK_STOP | LINK_RST, 32'hFFFF_FFFF, "CTRL in CTRL.LINK_RST");
    expect_reg(REG_STATUS, 32'h0, 32'(1) << LINK_READY, "STATUS.LINK_READY in CTRL.LINK_RST");
    launch_ctrl(OUT_CLK_STOP);
    u_receiver.run_until = taken_earliest(ctrl_request) + 8.0 * LINK_PERIOD;
    #(ctrl_request - $realtime);
    edges = u_receiver.edges;
    finish_ctrl(OUT_CLK_STOP);
    request = ctrl_request;
    wait_stopped(request + 400.0, "after CTRL.LINK_RST");
    u_receiver.run_from = NEVER;
    expect_running(held, request, "in CTRL.LINK_RST on a stopped clock");
    check_six_edges(request, edges, "after CTRL.LINK_RST");
    expect_reg(REG_CTRL, OUT_CLK_STOP, 32'hFFFF_FFFF, "CTRL after CTRL.LINK_RST");

    // in mid-entry of a backlog
    measure_latency(burst_record(0), cell_entry(burst_record(0)), latency);
    wait_stopped($realtime + 300.0, "link_rst");
    u_receiver.exact = 1'b1;
    first = u_receiver.entries.size();
    cuts  = u_receiver.cut_entries;
    aim_records.delete();
    want.delete();
    for (int i = 0; i < 40; i++) begin
      aim_records.push_back(burst_record(i + 100));
      want.push_back(cell_entry(burst_record(i + 100)));
    end
    aim_records.push_back(marker_record(16'h0501));
    want.push_back(marker_entry(16'h0501));
    aim_idle = 0;
    u_receiver.cut_allowed = 1'b1;
    launch_ctrl(OUT_CLK_STOP | LINK_RST);
    u_receiver.run_from  = taken_latest(ctrl_request) + LINK_PERIOD;
    u_receiver.run_until = NEVER;
    #(landing_nominal(ctrl_request) - 20.0 * ENTRY_NS - 40.0 - latency - $realtime);
    aim_push = $realtime;
    foreach (aim_records[i])
      u_source.push_record(0, aim_records[i]);
    finish_ctrl(OUT_CLK_STOP | LINK_RST);
    request = ctrl_request;
    taken   = ctrl_taken;
    held    = reset_held_from(request);
    #500.0;
    beats = u_receiver.beat_count;
    expect_reg(REG_CTRL, OUT_CLK_STOP | LINK_RST, 32'hFFFF_FFFF, "CTRL in CTRL.LINK_RST in mid-entry");
    if (u_receiver.beat_count != beats)
      fail("link_rst: beats sent while CTRL.LINK_RST was set");
    if (u_receiver.cut_entries != cuts + 1)
      fail($sformatf("link_rst: %0d entries cut, expected the one in progress", u_receiver.cut_entries - cuts));
    after    = entry_after(landing_latest(request));
    position = landing_position(taken < 0.0 ? landing_nominal(request) : taken, u_receiver.first_capture);
    $display("link_rst: reset asserted at %s of the entry after entry %0d", position_name(position), u_receiver.entries.size() - first);
    if (position > 7 || after != -1)
      fail("link_rst: CTRL.LINK_RST did not land in mid-entry");
    u_receiver.cut_allowed = 1'b0;

    launch_ctrl(OUT_CLK_STOP);
    u_receiver.run_until = ctrl_request + TAKE_MIN * nominal_period + 7.0 * LINK_PERIOD;
    finish_ctrl(OUT_CLK_STOP);
    request = ctrl_request;
    expect_running(held, request, "in CTRL.LINK_RST in mid-entry");
    wait_entries(first + want.size() - 5, $realtime + 10000.0, "after CTRL.LINK_RST");
    wait_stopped($realtime + 8000.0, "after CTRL.LINK_RST");
    u_receiver.run_from = NEVER;
    expect_list_with_gap("around CTRL.LINK_RST", first, want, 5, missing);
    after   = entry_after(request);
    resumed = u_receiver.entry_first[after] - request;
    spi_read(REG_ENTRIES_SENT, sent);
    $display("link_rst: %0d entries lost, first entry after the release captured %0.1f ns after bit 47, ENTRIES_SENT %0d",
             missing, resumed, sent);
    if (missing < 1)
      fail("link_rst: no entry was cut or lost");
    if (sent != 32'(u_receiver.entries.size() - after))
      fail($sformatf("link_rst: ENTRIES_SENT %0d, %0d entries since the release", sent, u_receiver.entries.size() - after));
    u_receiver.exact = 1'b0;

    // written as in release 1.1, the soft reset clears the bit for good
    launch_ctrl(LINK_RST);
    u_receiver.follow_from = taken_latest(ctrl_request) + 2.0 * LINK_PERIOD;
    finish_ctrl(LINK_RST);
    expect_reg(REG_CTRL, LINK_RST, 32'hFFFF_FFFF, "CTRL written with LINK_RST alone");
    ctrl_write(32'h0);
    expect_reg(REG_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after LINK_RST alone");
    first = u_receiver.entries.size();
    cuts  = u_receiver.stops;
    u_source.push_record(0, marker_record(16'h0510));
    wait_entries(first + 1, $realtime + 5000.0, "after LINK_RST alone");
    #1000.0;
    expect_list("after LINK_RST alone", first, '{marker_entry(16'h0510)});
    if (u_receiver.stops != cuts)
      fail("after LINK_RST alone: lnk_out_clk stopped");
  endtask

  // --------------------------------------------------------------------------
  // CTRL.CORE_RST with the bit set
  // --------------------------------------------------------------------------
  task automatic test_core_rst();
    logic [63:0] want [$];
    logic [31:0] drops_before;
    logic [31:0] drops_after;
    realtime     latency;
    realtime     request;
    realtime     taken;
    int          first;
    int          position;
    int          count;

    chip_reset();
    extend_watchdog(2.0e6);
    set_stop_idle("core_rst");
    measure_latency(marker_record(16'h0600), marker_entry(16'h0600), latency);
    wait_stopped($realtime + 300.0, "core_rst");
    u_receiver.exact = 1'b1;

    // in mid-entry of the second of four back-to-back entries
    first = u_receiver.entries.size();
    aim_records.delete();
    for (int i = 1; i <= 4; i++)
      aim_records.push_back(marker_record(16'h0600 + 16'(i)));
    aim_idle = 4;
    aimed_write(OUT_CLK_STOP | CORE_RST, ENTRY_NS + 50.0, latency);
    request = ctrl_request;
    taken   = ctrl_taken;
    wait_entries(first + 2, $realtime + 3000.0, "core_rst");
    wait_stopped($realtime + 300.0, "core_rst");
    position = landing_position(taken < 0.0 ? landing_nominal(request) : taken, u_receiver.entry_first[first + 1]);
    $display("core_rst: reset asserted at %s of the second entry, %0d entries sent", position_name(position),
             u_receiver.entries.size() - first);
    if (position > 7)
      fail("core_rst: CTRL.CORE_RST did not land in mid-entry");
    expect_list("core_rst", first, '{marker_entry(16'h0601), marker_entry(16'h0602)});

    // held: records are dropped and the clock stays stopped
    spi_read(REG_LINK_RESET_DROPS, drops_before);
    u_source.push_record(0, marker_record(16'h0610));
    expect_quiet(2000.0, "in CTRL.CORE_RST");
    expect_reg(REG_CTRL, OUT_CLK_STOP | CORE_RST, 32'hFFFF_FFFF, "CTRL in CTRL.CORE_RST");
    expect_reg(REG_STATUS, 32'h20, 32'h3F, "STATUS in CTRL.CORE_RST");

    // released, with records from bit 47 of the release on
    first = u_receiver.entries.size();
    launch_ctrl(OUT_CLK_STOP);
    while ($realtime < ctrl_request)
      #0.5;
    for (int i = 1; i <= 3; i++)
      u_source.push_record(i == 1 ? 0 : 4, marker_record(16'h0620 + 16'(i)));
    finish_ctrl(OUT_CLK_STOP);
    wait_entries(first + 2, $realtime + 5000.0, "after CTRL.CORE_RST");
    wait_stopped($realtime + 1000.0, "after CTRL.CORE_RST");
    count = u_receiver.entries.size() - first;
    for (int i = 4 - count; i <= 3; i++)
      want.push_back(marker_entry(16'h0620 + 16'(i)));
    expect_list("after CTRL.CORE_RST", first, want);
    if (u_receiver.entry_preamble[first] != 2)
      fail("after CTRL.CORE_RST: the first entry did not start after a stop");
    spi_read(REG_LINK_RESET_DROPS, drops_after);
    if (drops_after - drops_before != 32'(1 + 3 - count))
      fail($sformatf("core_rst: LINK_RESET_DROPS rose by %0d, expected %0d", drops_after - drops_before, 1 + 3 - count));
    $display("core_rst: entry in progress sent whole, clock stopped in the reset, %0d of 3 records after it taken", count);
    u_receiver.exact = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Test mode
  // --------------------------------------------------------------------------
  // The mode changes while both clocks are low, so that the multiplexer
  // makes no short phase at the pad. The receiver's checks other than the
  // phases stay off until the next reset, because scan shift leaves the
  // link logic in no defined state.
  task automatic switch_mode(input logic mode);
    @(negedge core_clk);
    @(negedge lnk_in_clk);
    #0.5;
    if (core_clk !== 1'b0)
      fail("bench: core_clk high at a change of test_mode");
    u_receiver.test_mode_on = 1'b1;
    test_mode = mode;
  endtask

  task automatic test_test_mode();
    int shifts;
    int captures;
    chip_reset();
    extend_watchdog(1.0e6);
    set_stop_idle("test_mode");

    @(posedge core_clk);
    core_period = 40.0;
    repeat (2)
      @(posedge core_clk);
    switch_mode(1'b1);

    // shift passes core_clk; capture follows the enable register
    shifts   = 0;
    captures = 0;
    for (int round = 0; round < 4; round++) begin
      scan_en = round[0] ? 1'b0 : 1'b1;
      repeat (12) begin
        @(core_clk);
        #5.0;
        if (scan_en && lnk_out_clk !== core_clk)
          fail($sformatf("scan shift: lnk_out_clk is %b, core_clk %b", lnk_out_clk, core_clk));
        if (!scan_en && lnk_out_clk !== core_clk && lnk_out_clk !== 1'b0)
          fail($sformatf("capture: lnk_out_clk is %b, core_clk %b", lnk_out_clk, core_clk));
        if (scan_en)
          shifts++;
        else
          captures++;
      end
      @(negedge core_clk);
    end
    scan_en = 1'b0;
    switch_mode(1'b0);

    // scan shift again with the bit clear, where every gate of the unit
    // rests closed and only the test enable opens it
    chip_reset();
    repeat (20)
      @(posedge lnk_in_clk);
    switch_mode(1'b1);
    scan_en = 1'b1;
    repeat (12) begin
      @(core_clk);
      #5.0;
      if (lnk_out_clk !== core_clk)
        fail($sformatf("scan shift, bit clear: lnk_out_clk is %b, core_clk %b", lnk_out_clk, core_clk));
      shifts++;
    end
    @(negedge core_clk);
    scan_en = 1'b0;
    switch_mode(1'b0);

    @(posedge core_clk);
    core_period = nominal_period;
    $display("test_mode: lnk_out_clk followed core_clk at %0d checks in shift, low or core_clk at %0d in capture",
             shifts, captures);

    chip_reset();
    set_stop_idle("after test mode");
    u_receiver.exact = 1'b1;
    u_source.push_record(0, marker_record(16'h0700));
    wait_entries(u_receiver.entries.size() + 1, $realtime + 5000.0, "after test mode");
    wait_stopped($realtime + 200.0, "after test mode");
    expect_list("after test mode", u_receiver.entries.size() - 1, '{marker_entry(16'h0700)});
    u_receiver.exact = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // The bit never set: traffic, resets and SPI as in release 1.1
  // --------------------------------------------------------------------------
  task automatic test_bit_clear();
    logic [63:0] want [$];
    logic [31:0] value;
    int          first;
    int          missing;
    int          taken;
    realtime     request;

    chip_reset();
    extend_watchdog(2.0e6);
    expect_reg(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    expect_reg(REG_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after rst_n");

    // sparse markers with no lane enabled
    first = u_receiver.entries.size();
    for (int i = 0; i < 6; i++) begin
      u_source.push_record(20 + 7 * i, marker_record(16'h0800 + 16'(i)));
      want.push_back(marker_entry(16'h0800 + 16'(i)));
    end
    wait_entries(first + want.size(), $realtime + 10000.0, "bit clear, sparse");
    #500.0;
    expect_list("bit clear, sparse", first, want);

    // a backlog
    configure(4'hF, THRESH_NO_FOLD, "bit clear");
    first = u_receiver.entries.size();
    burst(32, 16'h0810, want);
    wait_entries(first + want.size(), $realtime + 10000.0, "bit clear, backlog");
    #500.0;
    expect_list("bit clear, backlog", first, want);

    // CTRL.LINK_RST in a backlog
    first = u_receiver.entries.size();
    u_receiver.cut_allowed = 1'b1;
    launch_ctrl(LINK_RST);
    #(ctrl_request - 1500.3 - $realtime);
    burst(32, 16'h0820, want);
    finish_ctrl(LINK_RST);
    expect_reg(REG_CTRL, LINK_RST, 32'h3, "CTRL in CTRL.LINK_RST");
    ctrl_write(32'h0);
    wait_entries(first + want.size() - 5, $realtime + 10000.0, "bit clear, CTRL.LINK_RST");
    #3000.0;
    u_receiver.cut_allowed = 1'b0;
    expect_list_with_gap("bit clear, around CTRL.LINK_RST", first, want, 5, missing);
    $display("bit clear: %0d entries lost around CTRL.LINK_RST", missing);

    // CTRL.CORE_RST in a backlog; its release clears the lanes
    first = u_receiver.entries.size();
    launch_ctrl(CORE_RST);
    #(ctrl_request - 1500.7 - $realtime);
    burst(32, 16'h0830, want);
    finish_ctrl(CORE_RST);
    expect_reg(REG_CTRL, CORE_RST, 32'h3, "CTRL in CTRL.CORE_RST");
    expect_reg(REG_STATUS, 32'h20, 32'h3F, "STATUS in CTRL.CORE_RST");
    ctrl_write(32'h0);
    #2000.0;
    taken = u_receiver.entries.size() - first;
    for (int i = 0; i < taken; i++)
      if (u_receiver.entries[first + i] !== want[i])
        fail($sformatf("bit clear, CTRL.CORE_RST: entry %0d is %s, expected %s", i, entry_text(u_receiver.entries[first + i]),
                       entry_text(want[i])));
    if (taken == 0 || taken == want.size())
      fail($sformatf("bit clear, CTRL.CORE_RST: %0d of %0d entries sent", taken, want.size()));
    value = '0;
    for (int poll = 0; poll < 100 && !value[CORE_READY]; poll++)
      spi_read(REG_STATUS, value);
    first = u_receiver.entries.size();
    burst(8, 16'h0840, want);
    wait_entries(first + want.size(), $realtime + 10000.0, "bit clear, after CTRL.CORE_RST");
    #500.0;
    expect_list("bit clear, after CTRL.CORE_RST", first, want);
    $display("bit clear: %0d entries sent before CTRL.CORE_RST took effect", taken);

    // rst_n in mid-entry, then records at once
    first = u_receiver.entries.size();
    burst(8, 16'h0850, want);
    while (u_receiver.entries.size() < first + 3 || u_receiver.beat != 5)
      #1.0;
    #2.3;
    u_receiver.cut_allowed = 1'b1;
    assert_rst_n();
    u_source.flush();
    #130.9;
    rst_n       = 1'b1;
    lane_enable = 4'h0;
    #40.0;
    first = u_receiver.entries.size();
    for (int i = 1; i <= 3; i++)
      u_source.push_record(4, marker_record(16'h0860 + 16'(i)));
    wait_entries(first + 3, $realtime + 5000.0, "bit clear, after rst_n");
    #1000.0;
    u_receiver.cut_allowed = 1'b0;
    expect_list("bit clear, after rst_n", first, '{marker_entry(16'h0861), marker_entry(16'h0862), marker_entry(16'h0863)});

    // SPI around it all
    expect_reg(REG_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after rst_n in traffic");
    spi_write(REG_THRESH, 32'h0012_3456);
    expect_reg(REG_THRESH, 32'h0012_3456, 32'hFFFF_FFFF, "THRESH write");
    spi_write(REG_THRESH, THRESH_RESET);
    expect_reg(REG_STATUS, 32'h21, 32'hF3F, "STATUS at the end");
    #2000.0;
  endtask

  // --------------------------------------------------------------------------
  // Run selection
  // --------------------------------------------------------------------------
  task automatic run_test(input string name);
    $display("test %s", name);
    case (name)
      "sparse":    test_sparse();
      "backlog":   test_backlog();
      "phases":    test_phases();
      "rst_n":     test_rst_n();
      "link_rst":  test_link_rst();
      "core_rst":  test_core_rst();
      "test_mode": test_test_mode();
      "bit_clear": test_bit_clear();
      default:     fail($sformatf("no test named %s", name));
    endcase
  endtask

  initial begin
    string name;
    if (!$value$plusargs("test=%s", name))
      name = "sparse";
    run_test(name);
    trace = 1'b0;
    #1.0;
    if (u_receiver.shortest_high < 1.0e9)
      $display("lnk_out_clk: %0d phases, shortest high %0.3f ns, shortest low %0.3f ns, %0d stops",
               u_receiver.phases, u_receiver.shortest_high, u_receiver.shortest_low, u_receiver.stops);
    $display("BENCH PASS");
    $finish;
  end

endmodule
