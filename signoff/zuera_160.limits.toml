# Zuera-RA 160 MHz speed grade sign-off limits, from the specification

kind = "block"
kit = "ihp-sg13g2"
cells = 62000                          # ceiling: twice the planned 31,000 cells

[timing]
max_delay_ns = 6.25                    # crossings and the asynchronous reset, one core period

# Clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 40.0                       # scan shift, 25 MHz
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 6.25                       # 160 MHz
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = ["lnk_in_clk", "lnk_out_clk"]
modes = ["func"]
period_ns = 10.0                       # 100 MHz, forwarded in and returned
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = ["spi_sclk"]
modes = ["func"]
period_ns = 50.0                       # 20 MHz
uncertainty_ns = [0.05, 0.21]

# Ports
[[timing.port]]
name = ["lnk_in_*"]
modes = ["func"]
input_ns = [0.8, 4.5]
against = "pin"

[[timing.port]]
name = ["lnk_out_*"]
modes = ["func"]
output_ns = [0.0, 4.5]
load_ff = 10000
against = "pin"

[[timing.port]]
name = ["spi_*"]
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
load_ff = 10000
against = "pin"

[[timing.port]]
name = ["*"]
modes = ["func"]
load_ff = 10000

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
load_ff = 10000
against = "pin"

[limits]
ir_drop_pct = 1.6                      # 2% at 1.25 times full-load power

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# Throughput, from the full-load workload run
[[goal]]
figure = "bench_dropped_records"
max = 0

[[goal]]
figure = "bench_lost_entries"
max = 0

[[goal]]
figure = "bench_link_cycles_per_record"
max = 4.0

# Outline and package of the four-lane chip: die 2,026 x 2,762 um around a
# 1,265.76 x 2,003.40 um core at 53% starting utilization
[[goal]]
figure = "die_area_um2"
max = 5596000
