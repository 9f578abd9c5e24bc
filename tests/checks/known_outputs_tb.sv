// ===========================================================================
// known_outputs_tb.sv  Control outputs and status known after reset
// ===========================================================================

`timescale 1ns/1ps

module known_outputs_tb;

  localparam realtime CORE_HALF = 3.571;
  localparam realtime LINK_HALF = 5.0;
  localparam realtime SPI_HALF  = 25.0;

  logic        core_clk     = 1'b0;
  logic        lnk_in_clk   = 1'b0;
  logic        spi_sclk     = 1'b0;
  logic        spi_cs_n     = 1'b1;
  logic        spi_mosi     = 1'b0;
  logic        rst_n        = 1'b1;
  logic        test_mode    = 1'b0;
  logic        scan_en      = 1'b0;
  logic [3:0]  scan_in      = 4'h0;
  logic        lnk_in_valid = 1'b0;
  logic        lnk_in_sop   = 1'b0;
  logic [15:0] lnk_in_data  = 16'h0;
  logic        lnk_out_clk;
  logic        lnk_out_valid;
  logic        lnk_out_sop;
  logic [7:0]  lnk_out_data;
  logic [3:0]  scan_out;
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

  initial begin
    #1.3;
    forever #(CORE_HALF) core_clk = ~core_clk;
  end

  initial begin
    #2.9;
    forever #(LINK_HALF) lnk_in_clk = ~lnk_in_clk;
  end

  // ---------------------------------------------------------------------------
  // Control outputs, watched from the time reset has acted
  // ---------------------------------------------------------------------------
  bit armed    = 1'b0;
  int unknowns = 0;

  task automatic unknown(input string what, input logic [3:0] value);
    if (unknowns < 10)
      $display("%0.3f ns: %s is %b", $realtime, what, value);
    unknowns++;
  endtask

  always @(lnk_out_valid or lnk_out_sop or lnk_out_clk or spi_miso or scan_out or
           posedge core_clk or posedge lnk_in_clk or armed) begin
    if (armed) begin
      if ($isunknown(lnk_out_valid))
        unknown("lnk_out_valid", {3'b0, lnk_out_valid});
      if ($isunknown(lnk_out_sop))
        unknown("lnk_out_sop", {3'b0, lnk_out_sop});
      if ($isunknown(lnk_out_clk))
        unknown("lnk_out_clk", {3'b0, lnk_out_clk});
      if ($isunknown(spi_miso))
        unknown("spi_miso", {3'b0, spi_miso});
      if ($isunknown(scan_out))
        unknown("scan_out", scan_out);
    end
  end

  // ---------------------------------------------------------------------------
  // SPI frames, mode 0
  // ---------------------------------------------------------------------------
  task automatic transfer(input logic write, input logic [6:0] address, input logic [31:0] data, output logic [31:0] read_data);
    logic [47:0] frame;
    frame     = {write, address, 8'h00, write ? data : 32'h0};
    read_data = 'x;
    #(16 * SPI_HALF);
    spi_cs_n = 1'b0;
    spi_mosi = frame[47];
    for (int i = 0; i < 48; i++) begin
      #(SPI_HALF);
      if (i >= 16)
        read_data[47 - i] = spi_miso;
      spi_sclk = 1'b1;
      #(SPI_HALF);
      spi_sclk = 1'b0;
      if (i < 47)
        spi_mosi = frame[46 - i];
    end
    #(SPI_HALF);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
  endtask

  int          bad_reads = 0;
  logic [31:0] last_read;

  task automatic read_known(input logic [6:0] address, input string name);
    logic [31:0] value;
    transfer(1'b0, address, 32'h0, value);
    last_read = value;
    if ($isunknown(value)) begin
      $display("%s (0x%02h) reads %b", name, address, value);
      bad_reads++;
    end else begin
      $display("%s: 0x%08h", name, value);
    end
  endtask

  task automatic write(input logic [6:0] address, input logic [31:0] value);
    logic [31:0] unused;
    transfer(1'b1, address, value, unused);
  endtask

  // one fail record of four beats, word 0 first
  task automatic send_record(input logic [63:0] record);
    @(negedge lnk_in_clk);
    for (int beat = 0; beat < 4; beat++) begin
      lnk_in_valid = 1'b1;
      lnk_in_sop   = beat == 0;
      lnk_in_data  = record[16 * beat +: 16];
      @(negedge lnk_in_clk);
    end
    lnk_in_valid = 1'b0;
    lnk_in_sop   = 1'b0;
    lnk_in_data  = 16'h0;
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  // +lanes=N names the lane count of the build, which ID must report, so
  // that a build of another level cannot pass for it.
  int lanes       = 0;
  bit wrong_lanes = 1'b0;

  initial begin
    void'($value$plusargs("lanes=%d", lanes));
    #0.5;
    rst_n = 1'b0;
    // two clocks of each domain let reset act
    #(8 * LINK_HALF);
    armed = 1'b1;
    #(12 * LINK_HALF);
    rst_n = 1'b1;
    #200.0;

    read_known(7'h00, "ID");
    if (lanes != 0 && last_read[7:0] !== 8'(lanes)) begin
      $display("ID reads %0d lanes, the build has %0d", last_read[7:0], lanes);
      wrong_lanes = 1'b1;
    end
    read_known(7'h04, "STATUS");
    read_known(7'h05, "BIST_RESULT");
    write(7'h02, 32'hF);
    #2000.0;
    read_known(7'h04, "STATUS");

    // a marker and a fail record through the lanes and lists
    send_record({16'h0001, 44'h0, 4'h2});
    send_record({16'hFFFF, 4'h0, 10'h3, 18'h5, 8'h00, 4'h2, 4'h1});
    send_record({16'h0002, 44'h0, 4'h2});
    #3000.0;

    read_known(7'h04, "STATUS");
    for (int address = 32'h08; address <= 32'h13; address++)
      read_known(7'(address), $sformatf("counter 0x%02h", address));
    #500.0;

    if (unknowns == 0 && bad_reads == 0 && !wrong_lanes)
      $display("KNOWN PASS  control outputs known after reset, status registers read known");
    else
      $display("KNOWN FAIL  %0d unknown control outputs, %0d unknown register reads%s", unknowns, bad_reads,
               wrong_lanes ? ", ID of another lane count" : "");
    $finish;
  end

endmodule
