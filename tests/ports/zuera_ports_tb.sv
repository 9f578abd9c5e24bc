// ===========================================================================
// zuera_ports_tb.sv  Port tests of the SPI handshake and BIST_BUSY
// ===========================================================================

`timescale 1ns/1ps

module zuera_ports_tb;

  import bench_report::*;

  // --------------------------------------------------------------------------
  // Registers and constants
  // --------------------------------------------------------------------------
  localparam logic [6:0] REG_ID          = 7'h00;
  localparam logic [6:0] REG_LANE_EN     = 7'h02;
  localparam logic [6:0] REG_CMD         = 7'h03;
  localparam logic [6:0] REG_STATUS      = 7'h04;
  localparam logic [6:0] REG_BIST_RESULT = 7'h05;
  localparam logic [6:0] REG_THRESH      = 7'h06;
  localparam logic [6:0] REG_GEOM        = 7'h07;

  localparam logic [15:0] CHIP_CODE    = 16'h5A52;
  localparam logic [31:0] THRESH_RESET = 32'h0004_0808;

  localparam logic [7:0] STATUS_READY    = 8'h21;
  localparam logic [7:0] STATUS_BIST     = 8'h24;
  localparam logic [7:0] STATUS_WAITING  = 8'h26;
  localparam logic [7:0] STATUS_BIST_END = 8'h29;

  localparam int CORE_READY = 0;
  localparam int BIST_BUSY  = 2;
  localparam int BIST_DONE  = 3;
  localparam int BIST_FAIL  = 4;

  // BIST and clear lengths in core cycles
  localparam int MARCH_FOUR_LANES = 23058;
  localparam int MARCH_TWO_LANES  = 12810;
  localparam int CLEAR_CYCLES     = 256;

  // The march starts about six core cycles after the spi_sclk edge that
  // samples bit 47 of the CMD write (the take and the wait for idle lanes).
  // Between the march and a clear, in either order, the engine passes idle
  // and the wait for idle lanes, and BIST_DONE is set one cycle after the
  // march ends.
  localparam int START_CYCLES = 6;
  localparam int TURN_CYCLES  = 2;
  localparam int DONE_CYCLES  = 1;

  // the second BIST_START lands this far into the clear that follows BIST
  localparam int INTO_CLEAR     = 30;
  localparam int INTO_CLEAR_MIN = 20;
  localparam int INTO_CLEAR_MAX = 40;

  // bit 47 of a frame is sampled this long after spi_cs_n falls, and bit 7
  localparam realtime BIT_47_NS = 2375.0;
  localparam realtime BIT_7_NS  = 375.0;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------
  logic        core_clk     = 1'b0;
  logic        lnk_in_clk   = 1'b0;
  logic        lnk_in_valid = 1'b0;
  logic        lnk_in_sop   = 1'b0;
  logic [15:0] lnk_in_data  = 16'h0000;
  logic        rst_n        = 1'b1;
  logic        test_mode    = 1'b0;
  logic        scan_en      = 1'b0;
  logic [3:0]  scan_in      = 4'h0;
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

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  real core_period  = 7.142;
  bit  core_run     = 1'b1;
  bit  core_stopped = 1'b0;

  // A stop takes effect at the end of the current period, so the clock
  // stays low.
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 7.142;
    #1.713;
    forever begin
      if (!core_run) begin
        core_stopped = 1'b1;
        wait (core_run);
        core_stopped = 1'b0;
      end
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
  realtime deadline = 2.0e5;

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
  // No record is sent, so the output link stays idle once reset has acted.
  bit armed = 1'b0;

  always @(posedge lnk_in_clk) begin
    if (armed) begin
      if (lnk_out_valid !== 1'b0 || lnk_out_sop !== 1'b0)
        fail($sformatf("lnk_out_valid %b, lnk_out_sop %b with no record sent", lnk_out_valid, lnk_out_sop));
      if (scan_out !== 4'h0)
        fail($sformatf("scan_out is %b outside test mode", scan_out));
      if (spi_cs_n && $realtime - u_spi.release_time > 10.0 && spi_miso !== 1'b0)
        fail($sformatf("spi_miso is %b while spi_cs_n is high", spi_miso));
    end
  end

  // --------------------------------------------------------------------------
  // Register access
  // --------------------------------------------------------------------------
  int         lanes     = 4;
  logic [3:0] lane_mask = 4'hF;

  task automatic spi_write(input logic [6:0] address, input logic [31:0] value);
    logic [31:0] unused;
    u_spi.transfer(1'b1, address, value, unused);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [31:0] value);
    u_spi.transfer(1'b0, address, 32'h0, value);
  endtask

  task automatic expect_reg(input logic [6:0] address, input logic [31:0] value, input string what);
    logic [31:0] got;
    spi_read(address, got);
    $display("%s: register 0x%02h reads 0x%08h", what, address, got);
    if (got !== value)
      fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h", what, address, got, value));
  endtask

  function automatic logic [31:0] status_word(input logic [7:0] low);
    return {20'h0, lane_mask, low};
  endfunction

  // spi_cs_n falls after the host's phase spread for its next frame
  function automatic realtime host_spread();
    return (u_spi.frame_count * 37 % 23) * 0.311 + 0.05;
  endfunction

  task automatic wait_until(input realtime moment, input string what);
    if (moment < $realtime + 1.0)
      fail($sformatf("%s: the frame would have to start %0.1f ns ago", what, $realtime - moment));
    #(moment - $realtime);
  endtask

  // --------------------------------------------------------------------------
  // Reset and lanes
  // --------------------------------------------------------------------------
  task automatic chip_reset();
    #0.37;
    rst_n = 1'b0;
    armed = 1'b0;
    repeat (12)
      @(posedge lnk_in_clk);
    #1.19;
    rst_n = 1'b1;
    repeat (4)
      @(posedge lnk_in_clk);
    armed = 1'b1;
  endtask

  // The lane count is read from ID and must match the build's define.
  task automatic find_lanes();
    logic [31:0] id;
    int          built;
    spi_read(REG_ID, id);
    if (id[31:16] !== CHIP_CODE || (id[7:0] !== 8'd4 && id[7:0] !== 8'd2))
      fail($sformatf("ID reads 0x%08h", id));
    lanes     = int'(id[7:0]);
    lane_mask = 4'((1 << lanes) - 1);
`ifdef ZUERA_LANES
    built = `ZUERA_LANES;
`else
    built = 4;
`endif
    if (lanes != built)
      fail($sformatf("ID gives %0d lanes, the build has %0d", lanes, built));
    $display("lanes: %0d (ID 0x%08h)", lanes, id);
  endtask

  task automatic enable_lanes(input string what);
    logic [31:0] status;
    spi_write(REG_LANE_EN, 32'hF);
    status = '0;
    for (int poll = 0; poll < 20 && !status[CORE_READY]; poll++)
      spi_read(REG_STATUS, status);
    if (status !== status_word(STATUS_READY))
      fail($sformatf("%s: STATUS reads 0x%08h after LANE_EN 0xF, expected 0x%08h", what, status, status_word(STATUS_READY)));
    $display("%s: STATUS 0x%08h with LANE_EN 0xF", what, status);
  endtask

  // ==========================================================================
  // Reads and writes with core_clk stopped
  // ==========================================================================
  task automatic stop_core_clock();
    core_run = 1'b0;
    wait (core_stopped);
  endtask

  task automatic start_core_clock();
    core_run = 1'b1;
    repeat (4)
      @(posedge core_clk);
  endtask

  task automatic test_stopped_clock();
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] value;
    logic [31:0] id_value;

    extend_watchdog(3.0e5);
    chip_reset();
    find_lanes();
    id_value = {CHIP_CODE, 8'h00, 8'(lanes)};
    enable_lanes("stopped clock");

    // two reads, the second one frame gap behind the first
    stop_core_clock();
    spi_read(REG_ID, first);
    spi_read(REG_ID, second);
    $display("stopped clock: two reads of ID give 0x%08h and 0x%08h", first, second);
    if (first !== 32'h0)
      fail($sformatf("stopped clock: the first read of ID gave 0x%08h, expected 0", first));
    if (second !== 32'h0)
      fail($sformatf("stopped clock: the second read of ID gave 0x%08h, expected 0", second));

    // the waiting read of ID is answered now, and its answer goes to no frame
    start_core_clock();
    expect_reg(REG_STATUS, status_word(STATUS_READY), "clock running again, STATUS");
    expect_reg(REG_ID, id_value, "clock running again, ID");
    expect_reg(REG_THRESH, THRESH_RESET, "clock running again, THRESH");

    // two writes and a read: the first write waits, the rest are dropped
    stop_core_clock();
    spi_write(REG_THRESH, 32'h0012_3456);
    spi_write(REG_THRESH, 32'h0065_4321);
    spi_read(REG_THRESH, value);
    $display("stopped clock: read of THRESH behind two writes gives 0x%08h", value);
    if (value !== 32'h0)
      fail($sformatf("stopped clock: read of THRESH behind two writes gave 0x%08h, expected 0", value));
    start_core_clock();
    expect_reg(REG_THRESH, 32'h0012_3456, "clock running again, THRESH after two writes");

    // one write alone is carried out
    stop_core_clock();
    spi_write(REG_GEOM, 32'h0021_4365);
    start_core_clock();
    expect_reg(REG_GEOM, 32'h0021_4365, "clock running again, GEOM after one write");

    // back to back frames with the clock running
    spi_write(REG_THRESH, 32'h00A1_B2C3);
    spi_write(REG_GEOM, 32'h0012_3456);
    expect_reg(REG_THRESH, 32'h00A1_B2C3, "running clock, THRESH write");
    expect_reg(REG_GEOM, 32'h0012_3456, "running clock, GEOM write");
    expect_reg(REG_ID, id_value, "running clock, ID");
    expect_reg(REG_STATUS, status_word(STATUS_READY), "running clock, STATUS");
  endtask

  // ==========================================================================
  // BIST_START during the clear that follows BIST
  // ==========================================================================
  task automatic test_bist_behind_clear();
    int          march;
    realtime     first_start;
    realtime     second_start;
    realtime     target;
    realtime     done_time;
    real         into_clear;
    logic [31:0] status;

    extend_watchdog(1.0e6);
    chip_reset();
    find_lanes();
    march = lanes == 2 ? MARCH_TWO_LANES : MARCH_FOUR_LANES;
    enable_lanes("bist behind clear");

    // first BIST
    spi_write(REG_CMD, 32'h2);
    first_start = u_spi.request_time;
    expect_reg(REG_STATUS, status_word(STATUS_BIST), "first BIST running");

    // second BIST_START with bit 47 sampled inside the clear after the first
    target = first_start + (START_CYCLES + march + TURN_CYCLES + INTO_CLEAR) * core_period;
    wait_until(target - 2.0 * BIT_47_NS - 1000.0, "status ahead of the clear");
    expect_reg(REG_STATUS, status_word(STATUS_BIST), "first BIST near its end");
    wait_until(target - BIT_47_NS - host_spread(), "second BIST_START");
    spi_write(REG_CMD, 32'h2);
    second_start = u_spi.request_time;
    into_clear   = (second_start - first_start) / core_period - (START_CYCLES + march + TURN_CYCLES);
    $display("bist behind clear: second BIST_START sampled %0.1f core cycles into the clear", into_clear);
    if (into_clear < INTO_CLEAR_MIN || into_clear > INTO_CLEAR_MAX)
      fail($sformatf("bist behind clear: BIST_START landed %0.1f core cycles into the clear, not about %0d", into_clear, INTO_CLEAR));

    // waiting behind the clear: CLEARING and BIST_BUSY, BIST_DONE cleared
    expect_reg(REG_STATUS, status_word(STATUS_WAITING), "BIST_START behind a clear");
    if ((u_spi.read_time - second_start) / core_period + into_clear > CLEAR_CYCLES - 10)
      fail("bist behind clear: the STATUS read came too late for the clear");

    // BIST runs once the clear has ended and is done a march later
    done_time = second_start + (CLEAR_CYCLES - into_clear + TURN_CYCLES + march + DONE_CYCLES) * core_period;
    expect_reg(REG_STATUS, status_word(STATUS_BIST), "second BIST running");
    wait_until(done_time - 40.0 * core_period - BIT_7_NS - host_spread(), "status ahead of BIST_DONE");
    expect_reg(REG_STATUS, status_word(STATUS_BIST), "second BIST near its end");
    spi_read(REG_STATUS, status);
    $display("bist behind clear: STATUS 0x%08h %0.0f core cycles after BIST_DONE is due",
             status, (u_spi.read_time - done_time) / core_period);
    if (status[BIST_DONE] !== 1'b1 || status[BIST_BUSY] !== 1'b0 || status[BIST_FAIL] !== 1'b0)
      fail($sformatf("bist behind clear: STATUS 0x%08h once the second BIST has ended", status));

    // the clear after BIST, then ready with the result kept
    for (int poll = 0; poll < 5 && !status[CORE_READY]; poll++)
      spi_read(REG_STATUS, status);
    if (status !== status_word(STATUS_BIST_END))
      fail($sformatf("bist behind clear: STATUS 0x%08h after BIST and its clear, expected 0x%08h",
                     status, status_word(STATUS_BIST_END)));
    $display("bist behind clear: STATUS 0x%08h after BIST and its clear", status);
    expect_reg(REG_BIST_RESULT, 32'h0, "second BIST");
    expect_reg(REG_STATUS, status_word(STATUS_BIST_END), "second BIST");
  endtask

  // --------------------------------------------------------------------------
  // Run selection
  // --------------------------------------------------------------------------
  task automatic run_test(input string name);
    $display("test %s at a core period of %0.3f ns", name, core_period);
    case (name)
      "stopped_clock":     test_stopped_clock();
      "bist_behind_clear": test_bist_behind_clear();
      default:             fail($sformatf("no test named %s", name));
    endcase
  endtask

  // +test takes one name or several joined by commas
  initial begin
    string list;
    string name;
    if (!$value$plusargs("test=%s", list))
      fail("no +test given");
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
