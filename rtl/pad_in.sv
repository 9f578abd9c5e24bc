// ===========================================================================
// pad_in.sv  Input pad wrapper
// ===========================================================================

module pad_in (
  input  wire  pad,
  output logic p2c
);

  // Supply pins stay open here and are joined by the pad ring. Kept, since
  // the scan inputs drive nothing until the chains are stitched.
  (* keep *)
  sg13g2_IOPadIn u_pad (
    .pad (pad),
    .p2c (p2c)
  );

endmodule
