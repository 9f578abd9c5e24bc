../../tb/models/kit_cells.sv
../../rtl/clock_gate.sv
../../rtl/gray_counter.sv
../../rtl/link_rx.sv
tb_link_rx.sv
