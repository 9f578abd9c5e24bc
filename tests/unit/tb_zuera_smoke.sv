// ===========================================================================
// tb_zuera_smoke.sv  Smoke bench for the chip top through its pads
// ===========================================================================

module tb_zuera_smoke;

  localparam real SCLK_HALF = 25.0;

  logic        lnk_in_clk = 1'b0;
  logic        lnk_in_valid = 1'b0;
  logic        lnk_in_sop = 1'b0;
  logic [15:0] lnk_in_data = '0;
  logic        lnk_out_clk;
  logic        lnk_out_valid;
  logic        lnk_out_sop;
  logic [7:0]  lnk_out_data;
  logic        core_clk = 1'b0;
  logic [3:0]  scan_in = '0;
  logic [3:0]  scan_out;
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        spi_miso;
  logic        rst_n;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;

  int          failures = 0;
  int          forwarded_edges = 0;

  zuera u_chip (.*);

  always #3.571 core_clk = ~core_clk;
  always #5.0 lnk_in_clk = ~lnk_in_clk;

  always @(posedge lnk_out_clk)
    forwarded_edges++;

  always @(scan_out) begin
    if (scan_out !== 4'd0 && $time > 0) begin
      failures++;
      $error("scan_out left low outside test mode");
    end
  end

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      failures++;
      $error("check failed: %s", what);
    end
  endtask

  task automatic frame(input bit write, input logic [6:0] address, input logic [31:0] wdata,
                       output logic [31:0] rdata);
    logic [47:0] outgoing;
    outgoing = {write, address, 8'h00, wdata};
    rdata    = '0;
    spi_cs_n = 1'b0;
    #(SCLK_HALF);
    for (int index = 0; index < 48; index++) begin
      spi_mosi = outgoing[47 - index];
      #(SCLK_HALF);
      if (index >= 16)
        rdata[47 - index] = spi_miso;
      spi_sclk = 1'b1;
      #(SCLK_HALF);
      spi_sclk = 1'b0;
    end
    #(SCLK_HALF);
    spi_cs_n = 1'b1;
    #(16 * SCLK_HALF);
  endtask

  task automatic expect_register(input logic [6:0] address, input logic [31:0] want, input string name);
    logic [31:0] value;
    frame(1'b0, address, 32'd0, value);
    check(value === want, $sformatf("%s reads %h, expected %h", name, value, want));
  endtask

  task automatic beat(input bit valid, input bit sop, input logic [15:0] data);
    @(negedge lnk_in_clk);
    lnk_in_valid = valid;
    lnk_in_sop   = sop;
    lnk_in_data  = data;
  endtask

  initial begin
    logic [31:0] value;

    #0.5 rst_n = 1'b0;
    #200.3 rst_n = 1'b1;
    #300;

    expect_register(7'h00, 32'h5A52_0004, "ID through the pads");
    expect_register(7'h06, 32'h0004_0808, "THRESH reset value");
    frame(1'b0, 7'h04, 32'd0, value);
    check(value[5] === 1'b1, "LINK_READY set");

    // two stray beats and a cut record on the input link
    beat(1'b1, 1'b0, 16'h1111);
    beat(1'b1, 1'b0, 16'h2222);
    beat(1'b1, 1'b1, 16'h0001);
    beat(1'b0, 1'b0, 16'h0000);
    repeat (10) beat(1'b0, 1'b0, 16'h0000);
    expect_register(7'h10, 32'd3, "LINK_MALFORMED");

    // records while the core is held in soft reset
    frame(1'b1, 7'h01, 32'd1, value);
    for (int index = 0; index < 3; index++) begin
      beat(1'b1, 1'b1, 16'h0001);
      beat(1'b1, 1'b0, 16'h0000);
      beat(1'b1, 1'b0, 16'h0000);
      beat(1'b1, 1'b0, 16'h0001);
    end
    repeat (10) beat(1'b0, 1'b0, 16'h0000);
    expect_register(7'h11, 32'd3, "LINK_RESET_DROPS");
    frame(1'b1, 7'h01, 32'd0, value);

    check(forwarded_edges > 100, "lnk_out_clk runs");
    check(lnk_out_valid === 1'b0, "nothing sent");

    $display("tb_zuera_smoke: %0d failures", failures);
    $display("%0d passed, %0d failed", failures == 0 ? 1 : 0, failures == 0 ? 0 : 1);
    if (failures != 0)
      $fatal(1, "tb_zuera_smoke failed");
    $finish;
  end

endmodule
