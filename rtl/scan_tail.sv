// ===========================================================================
// scan_tail.sv  Scan output gate, low outside test mode
// ===========================================================================

module scan_tail (
  input  logic test_mode,
  output logic scan_out
);

  logic chain_end;

  // Tied low until scan stitching joins this net to the chain's last
  // register. The kept gate holds the pad low while test_mode is 0.
  assign chain_end = 1'b0;

  (* keep *)
  sg13g2_and2_1 u_and (
    .A (test_mode),
    .B (chain_end),
    .X (scan_out)
  );

endmodule
