../../tb/models/kit_cells.sv
../../rtl/clock_gate.sv
../../rtl/bit_sync.sv
../../rtl/reset_sync.sv
../../rtl/gray_counter.sv
../../rtl/async_fifo.sv
../../rtl/entry_fifo.sv
../../rtl/link_tx.sv
tb_link_tx.sv
