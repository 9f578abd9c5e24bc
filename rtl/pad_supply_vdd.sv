// ===========================================================================
// pad_supply_vdd.sv  Core supply pad wrapper
// ===========================================================================

module pad_supply_vdd;

  // no signal pin, so synthesis must be told to keep it
  (* keep *)
  sg13g2_IOPadVdd u_pad ();

endmodule
