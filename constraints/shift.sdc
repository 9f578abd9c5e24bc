# ===========================================================================
# shift.sdc  Scan shift mode constraints of zuera
# ===========================================================================

set shift_period 40.0
set crossing_max 7.142

# ---------------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------------

create_clock -name core_clk -period $shift_period [get_ports core_clk]

set_clock_uncertainty -setup 0.21 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Scan shift: the clock multiplexers put every register on core_clk, the
# reset synchronizers pass rst_n, and every clock gate is held open.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ---------------------------------------------------------------------------
# Board
# ---------------------------------------------------------------------------

set_input_transition 0.5 [all_inputs]
set_load 10.0 [all_outputs]

# ---------------------------------------------------------------------------
# Scan and data ports
# ---------------------------------------------------------------------------

set shift_inputs [get_ports {scan_in[*] lnk_in_valid lnk_in_sop lnk_in_data[*] spi_cs_n spi_mosi rst_n}]
set_input_delay -clock core_clk -min 0.0  $shift_inputs
set_input_delay -clock core_clk -max 10.0 $shift_inputs

set_output_delay -clock core_clk -min 0.0  [all_outputs]
set_output_delay -clock core_clk -max 10.0 [all_outputs]
