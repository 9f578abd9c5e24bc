// ===========================================================================
// bondpad.sv  Bond pad cell for netlist runs on the kit's models
// ===========================================================================

// The kit gives the bond pad as layout only. It carries no logic, and some
// are tied to constants.
module bondpad_70x70 (
  input wire pad
);
endmodule
