// ===========================================================================
// pad_supply_iovss.sv  I/O ground pad wrapper
// ===========================================================================

module pad_supply_iovss;

  // no signal pin, so synthesis must be told to keep it
  (* keep *)
  sg13g2_IOPadIOVss u_pad ();

endmodule
