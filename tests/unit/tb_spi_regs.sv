// ===========================================================================
// tb_spi_regs.sv  Unit bench for SPI frames and the register map
// ===========================================================================

module tb_spi_regs;

  localparam real SCLK_HALF = 25.0;

  real         core_half = 3.571;
  logic        core_clk = 1'b0;
  logic        rst_n;
  logic        sclk = 1'b0;
  logic        cs_n = 1'b1;
  logic        mosi = 1'b0;
  logic        miso;

  logic        por_rst_n;
  logic        core_rst_n;
  logic        core_soft_rst = 1'b0;

  logic        req_toggle;
  logic        req_write;
  logic [6:0]  req_addr;
  logic [31:0] req_wdata;
  logic        ack_toggle;
  logic [31:0] ack_rdata;

  logic        ctrl_core_rst;
  logic        ctrl_link_rst;
  logic [3:0]  lane_en;
  logic [23:0] thresh;
  logic [23:0] geom;
  logic        cmd_clear;
  logic        cmd_bist_start;

  logic        clearing = 1'b0;
  logic        bist_busy = 1'b0;
  logic        bist_done = 1'b0;
  logic [17:0] bist_result = '0;
  logic [3:0]  lane_active = '0;
  logic        link_ready = 1'b1;
  logic        ev_record = 1'b0;
  logic        ev_marker = 1'b0;
  logic        ev_clear_drop = 1'b0;
  logic        ev_lost_cell = 1'b0;
  logic        ev_skipped_marker = 1'b0;
  logic        ev_unit_entry = 1'b0;
  logic        ev_cell_entry = 1'b0;
  logic [2:0]  ev_unmapped = '0;
  logic [15:0] link_malformed_gray = '0;
  logic [15:0] link_reset_drops_gray = '0;
  logic [15:0] link_overflow_gray = '0;
  logic [15:0] link_sent_gray = '0;

  real         link_half = 5.0;
  logic        lnk_clk = 1'b0;
  logic        link_running = 1'b1;
  logic        link_soft_rst = 1'b0;
  logic        snapshot_request;
  logic        snapshot_answer;
  logic [3:0][15:0] link_held;

  int          failures = 0;
  int          checks = 0;
  int          clear_pulses = 0;
  int          bist_pulses = 0;

  always begin
    #(core_half);
    core_clk = ~core_clk;
  end

  always begin
    #(link_half);
    if (link_running)
      lnk_clk = ~lnk_clk;
  end

  // ---------------------------------------------------------------------------
  // Units
  // ---------------------------------------------------------------------------

  reset_sync u_por_reset (
    .clk         (core_clk),
    .async_rst_n (rst_n),
    .test_mode   (1'b0),
    .test_rst_n  (rst_n),
    .rst_n       (por_rst_n)
  );

  reset_sync u_core_reset (
    .clk         (core_clk),
    .async_rst_n (rst_n & ~core_soft_rst),
    .test_mode   (1'b0),
    .test_rst_n  (rst_n),
    .rst_n       (core_rst_n)
  );

  spi_slave u_spi (
    .sclk       (sclk),
    .cs_n       (cs_n),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .mosi       (mosi),
    .miso       (miso),
    .req_toggle (req_toggle),
    .req_write  (req_write),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .ack_toggle (ack_toggle),
    .ack_rdata  (ack_rdata)
  );

  regs #(.LANES(4)) u_regs (
    .clk     (core_clk),
    .scan_en (1'b0),
    .*
  );

  link_snapshot u_snapshot (
    .clk        (lnk_clk),
    .rst_n      (rst_n & ~link_soft_rst),
    .scan_en    (1'b0),
    .request    (snapshot_request),
    .answer     (snapshot_answer),
    .count_gray ({link_sent_gray, link_overflow_gray, link_reset_drops_gray, link_malformed_gray}),
    .held       (link_held)
  );

  // ---------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      failures++;
      $error("check failed: %s", what);
    end
  endtask

  function automatic logic [15:0] to_gray(input int value);
    logic [15:0] binary;
    binary = value[15:0];
    return binary ^ (binary >> 1);
  endfunction

  always @(posedge core_clk) begin
    if (cmd_clear)
      clear_pulses++;
    if (cmd_bist_start)
      bist_pulses++;
  end

  // miso may change only right after a rising edge
  always @(miso) begin
    if (!cs_n && !sclk && $time > 0) begin
      failures++;
      $error("miso changed while sclk was low");
    end
  end

  // One mode 0 frame. The host sets mosi while sclk is low and samples miso
  // at the rising edge. cut_after ends the frame early, quick_raise lifts
  // cs_n right after the last rising edge.
  task automatic frame(input bit write, input logic [6:0] address, input logic [31:0] wdata,
                       output logic [31:0] rdata, input int bits = 48, input bit quick_raise = 1'b0);
    logic [47:0] outgoing;
    logic        sampled;
    outgoing = {write, address, 8'hFF, wdata};
    rdata    = '0;
    cs_n     = 1'b0;
    #(SCLK_HALF);
    for (int index = 0; index < bits; index++) begin
      mosi = index < 48 ? outgoing[47 - index] : 1'b1;
      #(SCLK_HALF);
      sampled = miso;
      sclk    = 1'b1;
      if (index >= 16 && index < 48)
        rdata[47 - index] = sampled;
      else if (sampled !== 1'b0) begin
        failures++;
        $error("miso high outside the data bits at bit %0d", index);
      end
      if (quick_raise && index == bits - 1) begin
        #1;
        cs_n = 1'b1;
      end
      #(SCLK_HALF);
      sclk = 1'b0;
    end
    #(SCLK_HALF);
    cs_n = 1'b1;
    mosi = 1'b0;
    #(8 * 2 * SCLK_HALF);
  endtask

  task automatic write_register(input logic [6:0] address, input logic [31:0] value, input bit quick_raise = 1'b0);
    logic [31:0] ignored;
    frame(1'b1, address, value, ignored, 48, quick_raise);
    check(ignored == 32'd0, "miso low through a write frame");
  endtask

  task automatic read_register(input logic [6:0] address, output logic [31:0] value);
    frame(1'b0, address, 32'd0, value);
  endtask

  task automatic expect_register(input logic [6:0] address, input logic [31:0] want, input string name);
    logic [31:0] value;
    read_register(address, value);
    check(value === want, $sformatf("%s at 0x%02h reads %h, expected %h", name, address, value, want));
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    logic [31:0] value;

    // starts low, as a chip does, so registers that no clock reaches in reset
    // get their reset from the pin's first edge alone
    #0.5 rst_n = 1'b0;
    #100.8;
    check(thresh == 24'h04_0808 && geom == 24'h55_3F6C && lane_en == 4'd0, "outputs at reset values during reset");
    rst_n = 1'b1;
    #200;

    // reset values
    expect_register(7'h00, 32'h5A52_0004, "ID");
    expect_register(7'h01, 32'h0000_0000, "CTRL");
    expect_register(7'h02, 32'h0000_0000, "LANE_EN");
    expect_register(7'h03, 32'h0000_0000, "CMD");
    expect_register(7'h04, 32'h0000_0021, "STATUS");
    expect_register(7'h05, 32'h0000_0000, "BIST_RESULT");
    expect_register(7'h06, 32'h0004_0808, "THRESH");
    expect_register(7'h07, 32'h0055_3F6C, "GEOM");
    for (int address = 8; address <= 8'h13; address++)
      expect_register(7'(address), 32'd0, "counter");
    expect_register(7'h14, 32'd0, "unlisted");
    expect_register(7'h7F, 32'd0, "unlisted");

    // writes and read-back
    write_register(7'h02, 32'hFFFF_FFF5);
    expect_register(7'h02, 32'h0000_0005, "LANE_EN after write");
    check(lane_en == 4'h5, "lane_en output");
    write_register(7'h06, 32'hAB12_3456);
    expect_register(7'h06, 32'h0012_3456, "THRESH after write");
    write_register(7'h07, 32'h0087_6543);
    expect_register(7'h07, 32'h0087_6543, "GEOM after write");
    check(geom == 24'h87_6543 && thresh == 24'h12_3456, "configuration outputs");

    // read-only and unlisted writes are ignored
    write_register(7'h00, 32'h1234_5678);
    write_register(7'h04, 32'hFFFF_FFFF);
    write_register(7'h08, 32'hFFFF_FFFF);
    write_register(7'h20, 32'hFFFF_FFFF);
    expect_register(7'h00, 32'h5A52_0004, "ID after write");
    expect_register(7'h04, 32'h0000_0021, "STATUS after write");
    expect_register(7'h08, 32'h0000_0000, "RECORDS after write");

    // command pulses
    write_register(7'h03, 32'h0000_0001);
    write_register(7'h03, 32'h0000_0002);
    write_register(7'h03, 32'h0000_0003);
    check(clear_pulses == 2 && bist_pulses == 2, $sformatf("command pulses %0d %0d", clear_pulses, bist_pulses));
    expect_register(7'h03, 32'h0000_0000, "CMD reads 0");

    // soft resets stay readable
    write_register(7'h01, 32'h0000_0003);
    check(ctrl_core_rst && ctrl_link_rst, "soft reset bits set");
    expect_register(7'h01, 32'h0000_0003, "CTRL after write");
    write_register(7'h01, 32'h0000_0000);

    // status fields
    clearing    = 1'b1;
    bist_done   = 1'b1;
    bist_result = 18'h2_0000;
    lane_active = 4'hA;
    link_ready  = 1'b0;
    expect_register(7'h04, 32'h0000_0A1A, "STATUS fields");
    expect_register(7'h05, 32'h0002_0000, "BIST_RESULT");
    clearing    = 1'b0;
    bist_done   = 1'b0;
    bist_result = '0;
    lane_active = '0;
    link_ready  = 1'b1;

    // a frame cut before bit 47 writes nothing
    frame(1'b1, 7'h06, 32'h0000_0001, value, 40);
    expect_register(7'h06, 32'h0012_3456, "THRESH after a cut frame");

    // bits after 47 are ignored
    frame(1'b1, 7'h06, 32'h0000_0A0B, value, 60);
    expect_register(7'h06, 32'h0000_0A0B, "THRESH after a long frame");

    // slow core, cs_n raised right after bit 47
    core_half = 28.5;
    core_cycles(2);
    write_register(7'h07, 32'h00C0_FFEE, 1'b1);
    expect_register(7'h07, 32'h00C0_FFEE, "GEOM written with a slow core");
    write_register(7'h02, 32'h0000_000F, 1'b1);
    write_register(7'h06, 32'h0001_0203, 1'b1);
    expect_register(7'h02, 32'h0000_000F, "LANE_EN written with a slow core");
    expect_register(7'h06, 32'h0001_0203, "THRESH written with a slow core");
    core_half = 3.571;
    core_cycles(2);

    // RECORDS at 15 and 16 past a multiple of 16, where its low four bits
    // carry into the upper part
    @(negedge core_clk);
    ev_record = 1'b1;
    repeat (31) @(negedge core_clk);
    ev_record = 1'b0;
    expect_register(7'h08, 32'd31, "RECORDS before a carry");
    ev_record = 1'b1;
    @(negedge core_clk);
    ev_record = 1'b0;
    expect_register(7'h08, 32'd32, "RECORDS after a carry");
    core_soft_rst = 1'b1;
    core_cycles(4);
    core_soft_rst = 1'b0;
    core_cycles(4);

    // core counters and saturation
    @(negedge core_clk);
    ev_record     = 1'b1;
    ev_marker     = 1'b1;
    ev_clear_drop = 1'b1;
    ev_unit_entry = 1'b1;
    ev_unmapped   = 3'd4;
    repeat (65537) @(negedge core_clk);
    ev_record     = 1'b0;
    ev_marker     = 1'b0;
    ev_clear_drop = 1'b0;
    ev_unit_entry = 1'b0;
    ev_unmapped   = 3'd0;
    ev_lost_cell      = 1'b1;
    ev_skipped_marker = 1'b1;
    ev_cell_entry     = 1'b1;
    repeat (3) @(negedge core_clk);
    ev_lost_cell      = 1'b0;
    ev_skipped_marker = 1'b0;
    ev_cell_entry     = 1'b0;
    expect_register(7'h08, 32'd65537, "RECORDS past 16 bits");
    expect_register(7'h09, 32'd1, "MARKERS wraps");
    expect_register(7'h0A, 32'd65535, "CLEAR_DROPS saturates");
    expect_register(7'h0B, 32'd3, "LOST_CELLS");
    expect_register(7'h0C, 32'd3, "SKIPPED_MARKERS");
    expect_register(7'h0D, 32'd1, "UNIT_ENTRIES wraps");
    expect_register(7'h0E, 32'd3, "CELL_ENTRIES");
    expect_register(7'h0F, 32'd65535, "UNMAPPED saturates");

    // link counters arrive in Gray code
    link_malformed_gray   = to_gray(1234);
    link_reset_drops_gray = to_gray(65535);
    link_overflow_gray    = to_gray(7);
    link_sent_gray        = to_gray(40000);
    expect_register(7'h10, 32'd1234, "LINK_MALFORMED");
    expect_register(7'h11, 32'd65535, "LINK_RESET_DROPS");
    expect_register(7'h12, 32'd7, "LINK_OVERFLOW");
    expect_register(7'h13, 32'd40000, "ENTRIES_SENT");

    // each read takes a fresh copy
    link_sent_gray = to_gray(40001);
    expect_register(7'h13, 32'd40001, "ENTRIES_SENT after one more count");

    // a stopped link clock: the read gives up on the copy in time and
    // returns the last one, and the next frames are served as usual
    link_running   = 1'b0;
    link_sent_gray = to_gray(40002);
    expect_register(7'h13, 32'd40001, "ENTRIES_SENT with the link clock stopped");
    expect_register(7'h12, 32'd7, "LINK_OVERFLOW with the link clock stopped");
    write_register(7'h06, 32'h0000_0C0D);
    expect_register(7'h06, 32'h0000_0C0D, "THRESH written with the link clock stopped");
    link_running = 1'b1;
    #100;
    expect_register(7'h13, 32'd40002, "ENTRIES_SENT once the link clock runs");

    // link reset: counters read 0 without waiting for the link domain
    link_soft_rst = 1'b1;
    link_ready    = 1'b0;
    link_running  = 1'b0;
    expect_register(7'h10, 32'd0, "LINK_MALFORMED in link reset");
    link_running  = 1'b1;
    link_soft_rst = 1'b0;
    #50;
    link_ready    = 1'b1;
    expect_register(7'h10, 32'd1234, "LINK_MALFORMED after link reset");
    write_register(7'h06, 32'h0001_0203);

    // core soft reset clears core counters, keeps configuration
    core_soft_rst = 1'b1;
    core_cycles(4);
    expect_register(7'h04, 32'h0000_0020, "STATUS in core reset");
    expect_register(7'h08, 32'd0, "RECORDS in core reset");
    expect_register(7'h06, 32'h0001_0203, "THRESH kept in core reset");
    expect_register(7'h10, 32'd1234, "LINK_MALFORMED kept in core reset");
    core_soft_rst = 1'b0;
    core_cycles(4);

    // chip reset restores configuration
    rst_n = 1'b0;
    #100.7;
    rst_n = 1'b1;
    #200;
    expect_register(7'h06, 32'h0004_0808, "THRESH after chip reset");
    expect_register(7'h02, 32'h0000_0000, "LANE_EN after chip reset");

    $display("tb_spi_regs: %0d checks, %0d failures", checks, failures);
    $display("%0d passed, %0d failed", failures == 0 ? 1 : 0, failures == 0 ? 0 : 1);
    if (failures != 0)
      $fatal(1, "tb_spi_regs failed");
    $finish;
  end

endmodule
