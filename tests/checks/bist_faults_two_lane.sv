// ===========================================================================
// bist_faults_two_lane.sv  Stuck read-data bits in the six memories
// ===========================================================================

`timescale 1ns/1ps

// The four-lane injector for the two-lane bench: bit j of
// bench_report::stuck_ports sticks one read-data bit of the memory port
// that bit j of BIST_RESULT names. Bits 8 to 15 have no memory at two lanes.
`define STUCK_PORT(index, port) \
  always @(bench_report::stuck_ports[index]) \
    if (bench_report::stuck_ports[index]) \
      force port[(7 * index + 3) % 32] = 1'(index % 2); \
    else \
      release port[(7 * index + 3) % 32];

module bist_faults_two_lane;

  initial bench_report::injector_present = 1'b1;

`ifdef FAULTS_IN_NETLIST
  `STUCK_PORT( 0, zuera_two_lane_tb.dut.\u_core.g_lane[0].u_lane.u_count0.u_sram.u_macro .A_DOUT)
  `STUCK_PORT( 1, zuera_two_lane_tb.dut.\u_core.g_lane[0].u_lane.u_count0.u_sram.u_macro .B_DOUT)
  `STUCK_PORT( 2, zuera_two_lane_tb.dut.\u_core.g_lane[0].u_lane.u_count1.u_sram.u_macro .A_DOUT)
  `STUCK_PORT( 3, zuera_two_lane_tb.dut.\u_core.g_lane[0].u_lane.u_count1.u_sram.u_macro .B_DOUT)
  `STUCK_PORT( 4, zuera_two_lane_tb.dut.\u_core.g_lane[1].u_lane.u_count0.u_sram.u_macro .A_DOUT)
  `STUCK_PORT( 5, zuera_two_lane_tb.dut.\u_core.g_lane[1].u_lane.u_count0.u_sram.u_macro .B_DOUT)
  `STUCK_PORT( 6, zuera_two_lane_tb.dut.\u_core.g_lane[1].u_lane.u_count1.u_sram.u_macro .A_DOUT)
  `STUCK_PORT( 7, zuera_two_lane_tb.dut.\u_core.g_lane[1].u_lane.u_count1.u_sram.u_macro .B_DOUT)
  `STUCK_PORT(16, zuera_two_lane_tb.dut.\u_core.u_list_store.u_list_unit.u_macro .A_DOUT)
  `STUCK_PORT(17, zuera_two_lane_tb.dut.\u_core.u_list_store.u_list_cell.u_macro .A_DOUT)
`else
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
`endif

endmodule

bind zuera_two_lane_tb bist_faults_two_lane u_bist_faults ();
