// ===========================================================================
// clock_mux.sv  Test clock multiplexer wrapper
// ===========================================================================

module clock_mux (
  input  logic func_clk,
  input  logic test_clk,
  input  logic select_test,
  input  logic scan_en,
  output logic clk
);

  // The test clock is gated where it leaves the core clock, so that the
  // wire to the mux stays quiet in functional mode. The name matches the
  // root gates, which the clock tree step places on the spine.
  logic test_gated_clk;

  clock_gate u_root_gate (
    .clk         (test_clk),
    .enable      (select_test),
    .test_enable (scan_en),
    .gated_clk   (test_gated_clk)
  );

  sg13g2_mux2_2 u_mux (
    .A0 (func_clk),
    .A1 (test_gated_clk),
    .S  (select_test),
    .X  (clk)
  );

endmodule
