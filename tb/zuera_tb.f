tb/bench_report.sv
tb/link_source.sv
tb/link_sink.sv
tb/spi_host.sv
tb/zuera_tb.sv
tb/bench_probes.sv
tests/checks/bist_faults.sv
