--timescale 1ns/1ps
../../tb/models/kit_cells.sv
../../rtl/bit_sync.sv
../../rtl/reset_sync.sv
../../rtl/clock_gate.sv
../../rtl/regs.sv
../../rtl/link_snapshot.sv
tb_link_copy.sv
