// ===========================================================================
// pad_supply_iovdd.sv  I/O supply pad wrapper
// ===========================================================================

module pad_supply_iovdd;

  // no signal pin, so synthesis must be told to keep it
  (* keep *)
  sg13g2_IOPadIOVdd u_pad ();

endmodule
