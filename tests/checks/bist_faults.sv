// ===========================================================================
// bist_faults.sv  Stuck read-data bits in the ten memories
// ===========================================================================

`timescale 1ns/1ps

// Bit j of bench_report::stuck_ports sticks one read-data bit of the
// memory port that bit j of BIST_RESULT names, so the expected result is
// the mask itself. The stuck bit and its value vary with j. Forces reach
// the macro pins by name, which differ between the RTL and the flat
// netlist, where FAULTS_IN_NETLIST selects the escaped names.
`define STUCK_PORT(index, port) \
  always @(bench_report::stuck_ports[index]) \
    if (bench_report::stuck_ports[index]) \
      force port[(7 * index + 3) % 32] = 1'(index % 2); \
    else \
      release port[(7 * index + 3) % 32];

module bist_faults;

  initial bench_report::injector_present = 1'b1;

`ifdef FAULTS_IN_NETLIST
  `STUCK_PORT( 0, zuera_tb.dut.\u_core.g_lane[0].u_lane.u_count0.u_sram.u_macro .A_DOUT)
  `STUCK_PORT( 1, zuera_tb.dut.\u_core.g_lane[0].u_lane.u_count0.u_sram.u_macro .B_DOUT)
  `STUCK_PORT( 2, zuera_tb.dut.\u_core.g_lane[0].u_lane.u_count1.u_sram.u_macro .A_DOUT)
  `STUCK_PORT( 3, zuera_tb.dut.\u_core.g_lane[0].u_lane.u_count1.u_sram.u_macro .B_DOUT)
  `STUCK_PORT( 4, zuera_tb.dut.\u_core.g_lane[1].u_lane.u_count0.u_sram.u_macro .A_DOUT)
  `STUCK_PORT( 5, zuera_tb.dut.\u_core.g_lane[1].u_lane.u_count0.u_sram.u_macro .B_DOUT)
  `STUCK_PORT( 6, zuera_tb.dut.\u_core.g_lane[1].u_lane.u_count1.u_sram.u_macro .A_DOUT)
  `STUCK_PORT( 7, zuera_tb.dut.\u_core.g_lane[1].u_lane.u_count1.u_sram.u_macro .B_DOUT)
  `STUCK_PORT( 8, zuera_tb.dut.\u_core.g_lane[2].u_lane.u_count0.u_sram.u_macro .A_DOUT)
  `STUCK_PORT( 9, zuera_tb.dut.\u_core.g_lane[2].u_lane.u_count0.u_sram.u_macro .B_DOUT)
  `STUCK_PORT(10, zuera_tb.dut.\u_core.g_lane[2].u_lane.u_count1.u_sram.u_macro .A_DOUT)
  `STUCK_PORT(11, zuera_tb.dut.\u_core.g_lane[2].u_lane.u_count1.u_sram.u_macro .B_DOUT)
  `STUCK_PORT(12, zuera_tb.dut.\u_core.g_lane[3].u_lane.u_count0.u_sram.u_macro .A_DOUT)
  `STUCK_PORT(13, zuera_tb.dut.\u_core.g_lane[3].u_lane.u_count0.u_sram.u_macro .B_DOUT)
  `STUCK_PORT(14, zuera_tb.dut.\u_core.g_lane[3].u_lane.u_count1.u_sram.u_macro .A_DOUT)
  `STUCK_PORT(15, zuera_tb.dut.\u_core.g_lane[3].u_lane.u_count1.u_sram.u_macro .B_DOUT)
  `STUCK_PORT(16, zuera_tb.dut.\u_core.u_list_store.u_list_unit.u_macro .A_DOUT)
  `STUCK_PORT(17, zuera_tb.dut.\u_core.u_list_store.u_list_cell.u_macro .A_DOUT)
`else
  `STUCK_PORT( 0, zuera_tb.dut.u_core.g_lane[0].u_lane.u_count0.u_sram.u_macro.A_DOUT)
  `STUCK_PORT( 1, zuera_tb.dut.u_core.g_lane[0].u_lane.u_count0.u_sram.u_macro.B_DOUT)
  `STUCK_PORT( 2, zuera_tb.dut.u_core.g_lane[0].u_lane.u_count1.u_sram.u_macro.A_DOUT)
  `STUCK_PORT( 3, zuera_tb.dut.u_core.g_lane[0].u_lane.u_count1.u_sram.u_macro.B_DOUT)
  `STUCK_PORT( 4, zuera_tb.dut.u_core.g_lane[1].u_lane.u_count0.u_sram.u_macro.A_DOUT)
  `STUCK_PORT( 5, zuera_tb.dut.u_core.g_lane[1].u_lane.u_count0.u_sram.u_macro.B_DOUT)
  `STUCK_PORT( 6, zuera_tb.dut.u_core.g_lane[1].u_lane.u_count1.u_sram.u_macro.A_DOUT)
  `STUCK_PORT( 7, zuera_tb.dut.u_core.g_lane[1].u_lane.u_count1.u_sram.u_macro.B_DOUT)
  `STUCK_PORT( 8, zuera_tb.dut.u_core.g_lane[2].u_lane.u_count0.u_sram.u_macro.A_DOUT)
  `STUCK_PORT( 9, zuera_tb.dut.u_core.g_lane[2].u_lane.u_count0.u_sram.u_macro.B_DOUT)
  `STUCK_PORT(10, zuera_tb.dut.u_core.g_lane[2].u_lane.u_count1.u_sram.u_macro.A_DOUT)
  `STUCK_PORT(11, zuera_tb.dut.u_core.g_lane[2].u_lane.u_count1.u_sram.u_macro.B_DOUT)
  `STUCK_PORT(12, zuera_tb.dut.u_core.g_lane[3].u_lane.u_count0.u_sram.u_macro.A_DOUT)
  `STUCK_PORT(13, zuera_tb.dut.u_core.g_lane[3].u_lane.u_count0.u_sram.u_macro.B_DOUT)
  `STUCK_PORT(14, zuera_tb.dut.u_core.g_lane[3].u_lane.u_count1.u_sram.u_macro.A_DOUT)
  `STUCK_PORT(15, zuera_tb.dut.u_core.g_lane[3].u_lane.u_count1.u_sram.u_macro.B_DOUT)
  `STUCK_PORT(16, zuera_tb.dut.u_core.u_list_store.u_list_unit.u_macro.A_DOUT)
  `STUCK_PORT(17, zuera_tb.dut.u_core.u_list_store.u_list_cell.u_macro.A_DOUT)
`endif

endmodule

bind zuera_tb bist_faults u_bist_faults ();
