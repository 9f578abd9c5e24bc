../../rtl/gray_counter.sv
../../rtl/link_rx.sv
tb_link_rx.sv
