// ===========================================================================
// pad_cells.sv  Behavioural pad and gate cells for unit benches
// ===========================================================================

module sg13g2_IOPadIn (
  input  wire pad,
  output wire p2c
);

  assign p2c = pad;

endmodule

module sg13g2_IOPadOut30mA (
  input  wire c2p,
  output wire pad
);

  assign pad = c2p;

endmodule

module sg13g2_IOPadVdd;
endmodule

module sg13g2_IOPadVss;
endmodule

module sg13g2_IOPadIOVdd;
endmodule

module sg13g2_IOPadIOVss;
endmodule

module sg13g2_and2_1 (
  input  wire A,
  input  wire B,
  output wire X
);

  assign X = A & B;

endmodule
