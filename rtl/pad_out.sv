// ===========================================================================
// pad_out.sv  Output pad wrapper, 30 mA driver
// ===========================================================================

module pad_out (
  input  logic c2p,
  output wire  pad
);

  // The 30 mA driver is used for every output. At 10 pF and the slow corner
  // it takes 4.15 ns with a 2.4 ns edge, against 4.31 ns and a 3.8 ns edge
  // for the 16 mA driver, so more of the 5.5 ns left by the 4.5 ns output
  // delay at 100 MHz stays for the clock path and the launching register.
  sg13g2_IOPadOut30mA u_pad (
    .pad (pad),
    .c2p (c2p)
  );

endmodule
