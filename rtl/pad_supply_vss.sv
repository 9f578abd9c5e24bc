// ===========================================================================
// pad_supply_vss.sv  Core ground pad wrapper
// ===========================================================================

module pad_supply_vss;

  // no signal pin, so synthesis must be told to keep it
  (* keep *)
  sg13g2_IOPadVss u_pad ();

endmodule
