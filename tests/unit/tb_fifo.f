../../tb/models/kit_cells.sv
../../rtl/clock_gate.sv
../../rtl/bit_sync.sv
../../rtl/reset_sync.sv
../../rtl/async_fifo.sv
../../rtl/record_fifo.sv
../../rtl/entry_fifo.sv
tb_fifo.sv
