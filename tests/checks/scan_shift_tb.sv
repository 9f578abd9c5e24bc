// ===========================================================================
// scan_shift_tb.sv  Scan shift through all four chains
// ===========================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int      CHAINS    = 4;
  localparam int      MARGIN    = 96;
  localparam realtime PERIOD_NS = 40.0;

  logic        core_clk   = 1'b0;
  logic        lnk_in_clk = 1'b0;
  logic        spi_sclk   = 1'b0;
  logic        spi_cs_n   = 1'b1;
  logic        spi_mosi   = 1'b0;
  logic        rst_n      = 1'b0;
  logic        test_mode  = 1'b1;
  logic        scan_en    = 1'b1;
  logic [3:0]  scan_in    = 4'h0;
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

  always #(PERIOD_NS / 2.0) core_clk = ~core_clk;

  // ---------------------------------------------------------------------------
  // Chain lengths from the netlist trace
  // ---------------------------------------------------------------------------
  int length   [CHAINS];
  int inverted [CHAINS];
  int longest;

  // xorshift, so that a chain one flop off never matches
  logic [31:0] state [CHAINS];

  function automatic logic next_bit(input int chain);
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][0];
  endfunction

  logic pattern [CHAINS][$];
  int   errors = 0;
  int   checked [CHAINS];

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("inverted%0d=%%d", chain), inverted[chain])) begin
        $display("SCAN FAIL  no length or inversion given for chain %0d", chain);
        $finish;
      end
      if (length[chain] < 1) begin
        $display("SCAN FAIL  chain %0d has length %0d", chain, length[chain]);
        $finish;
      end
      if (length[chain] > longest)
        longest = length[chain];
      state[chain]   = 32'h9E37_79B9 + 32'(chain) * 32'h0101_2345;
      checked[chain] = 0;
    end

    // reset through the synchronizer bypass, then shift
    repeat (4)
      @(negedge core_clk);
    rst_n = 1'b1;
    @(negedge core_clk);

    for (int cycle = 0; cycle < longest + MARGIN; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] && cycle < length[chain] + MARGIN) begin
          if (scan_out[chain] !== (pattern[chain][cycle - length[chain]] ^ logic'(inverted[chain]))) begin
            if (errors < 10)
              $display("chain %0d: scan_out is %b in shift cycle %0d, bit %0d went in as %b",
                       chain, scan_out[chain], cycle, cycle - length[chain], pattern[chain][cycle - length[chain]]);
            errors++;
          end
          checked[chain]++;
        end
        pattern[chain].push_back(next_bit(chain));
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("chain %0d: %0d flops, %0d bits compared at scan_out", chain, length[chain], checked[chain]);
    if (errors == 0)
      $display("SCAN PASS  %0d chains shifted at %0.0f ns, each output after exactly its chain length", CHAINS, PERIOD_NS);
    else
      $display("SCAN FAIL  %0d mismatches", errors);
    $finish;
  end

endmodule
