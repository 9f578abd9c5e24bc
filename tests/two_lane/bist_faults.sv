// ===========================================================================
// bist_faults.sv  Stuck read-data bits in the six memories of two lanes
// ===========================================================================

`timescale 1ns/1ps

// Bit j of bench_report::stuck_ports sticks one read-data bit of the
// memory port that bit j of BIST_RESULT names, so the expected result is
// the mask itself. Bits 8 to 15 name lanes that this build lacks.
`define STUCK_PORT(index, port) \
  always @(bench_report::stuck_ports[index]) \
    if (bench_report::stuck_ports[index]) \
      force port[(7 * index + 3) % 32] = 1'(index % 2); \
    else \
      release port[(7 * index + 3) % 32];

module two_lane_bist_faults;

  initial bench_report::injector_present = 1'b1;

  `STUCK_PORT( 0, zuera_two_lane_tb.dut.u_core.g_lane[0].u_lane.u_count0.u_sram.u_macro.A_DOUT)
  `STUCK_PORT( 1, zuera_two_lane_tb.dut.u_core.g_lane[0].u_lane.u_count0.u_sram.u_macro.B_DOUT)
  `STUCK_PORT( 2, zuera_two_lane_tb.dut.u_core.g_lane[0].u_lane.u_count1.u_sram.u_macro.A_DOUT)
  `STUCK_PORT( 3, zuera_two_lane_tb.dut.u_core.g_lane[0].u_lane.u_count1.u_sram.u_macro.B_DOUT)
  `STUCK_PORT( 4, zuera_two_lane_tb.dut.u_core.g_lane[1].u_lane.u_count0.u_sram.u_macro.A_DOUT)
  `STUCK_PORT( 5, zuera_two_lane_tb.dut.u_core.g_lane[1].u_lane.u_count0.u_sram.u_macro.B_DOUT)
  `STUCK_PORT( 6, zuera_two_lane_tb.dut.u_core.g_lane[1].u_lane.u_count1.u_sram.u_macro.A_DOUT)
  `STUCK_PORT( 7, zuera_two_lane_tb.dut.u_core.g_lane[1].u_lane.u_count1.u_sram.u_macro.B_DOUT)
  `STUCK_PORT(16, zuera_two_lane_tb.dut.u_core.u_list_store.u_list_unit.u_macro.A_DOUT)
  `STUCK_PORT(17, zuera_two_lane_tb.dut.u_core.u_list_store.u_list_cell.u_macro.A_DOUT)

endmodule

bind zuera_two_lane_tb two_lane_bist_faults u_bist_faults ();
