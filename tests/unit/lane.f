+define+FUNCTIONAL
--timescale 1ns/1ps
../../rtl/clock_gate.sv
../../rtl/sram_2p_256x32.sv
../../rtl/counter_pipe.sv
../../rtl/folder.sv
../../rtl/mapper.sv
../../rtl/lane.sv
../../tb/models/kit_cells.sv
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
lane_tb.sv
