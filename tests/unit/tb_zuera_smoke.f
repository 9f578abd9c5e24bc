+define+FUNCTIONAL
../../tb/models/kit_cells.sv
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
../../rtl/bit_sync.sv
../../rtl/reset_sync.sv
../../rtl/clock_gate.sv
../../rtl/clock_mux.sv
../../rtl/gray_counter.sv
../../rtl/async_fifo.sv
../../rtl/record_fifo.sv
../../rtl/entry_fifo.sv
../../rtl/link_rx.sv
../../rtl/link_tx.sv
../../rtl/link_snapshot.sv
../../rtl/spi_slave.sv
../../rtl/regs.sv
../../rtl/sram_2p_256x32.sv
../../rtl/sram_1p_256x64.sv
../../rtl/mapper.sv
../../rtl/counter_pipe.sv
../../rtl/folder.sv
../../rtl/lane.sv
../../rtl/distributor.sv
../../rtl/merger.sv
../../rtl/list_store.sv
../../rtl/streamer.sv
../../rtl/mbist.sv
../../rtl/zuera_core.sv
../../rtl/pad_in.sv
../../rtl/pad_out.sv
../../rtl/pad_supply_vdd.sv
../../rtl/pad_supply_vss.sv
../../rtl/pad_supply_iovdd.sv
../../rtl/pad_supply_iovss.sv
../../rtl/scan_tail.sv
../../rtl/zuera.sv
tb_zuera_smoke.sv
