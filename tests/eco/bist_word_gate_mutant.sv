// ===========================================================================
// bist_word_gate_mutant.sv  Test enable of one BIST word gate stuck at 1
// ===========================================================================

`timescale 1ns/1ps

module bist_word_gate_mutant;

`ifdef BIST_WORD_GATE_STUCK
  // Needs the copy with a net on each gate's cell pin: a force on the pin
  // itself would reach scan_en and every other gate.
  initial force u_core.g_lane[0].u_lane.u_count0.u_bist_word_gate.cell_test_enable = 1'b1;
`endif

endmodule

bind zuera bist_word_gate_mutant u_bist_word_gate_mutant ();
