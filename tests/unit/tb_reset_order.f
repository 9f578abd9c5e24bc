--timescale 1ns/1ps
../../tb/models/kit_cells.sv
../../rtl/clock_gate.sv
../../rtl/bit_sync.sv
../../rtl/reset_sync.sv
../../rtl/reset_control.sv
../../rtl/gray_counter.sv
../../rtl/async_fifo.sv
../../rtl/entry_fifo.sv
../../rtl/record_fifo.sv
../../rtl/link_tx.sv
tb_reset_order.sv
