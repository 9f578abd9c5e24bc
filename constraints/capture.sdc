# ===========================================================================
# capture.sdc  Scan capture mode constraints of zuera
# ===========================================================================

set capture_period 40.0

# ---------------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------------

# The capture edge comes at the shift rate, and the link and SPI clock
# ports are not clocks here, because the multiplexers select core_clk.
create_clock -name core_clk -period $capture_period [get_ports core_clk]

set_clock_uncertainty -setup 0.21 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Capture: test_mode keeps every register on core_clk and every reset on
# rst_n, as in shift, but scan_en is 0, so each flop loads its functional
# data input and each clock gate follows its enable.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------------------
# Board
# ---------------------------------------------------------------------------

set_input_transition 0.5 [all_inputs]
set_load 10.0 [all_outputs]

# ---------------------------------------------------------------------------
# Data and reset ports
# ---------------------------------------------------------------------------

# The tester drives and strobes every port on core_clk, with the shift
# mode's budget. The scan inputs keep theirs, although their scan data pins
# are not timed here (below), so that those pins count as constrained.
set capture_inputs [get_ports {scan_in[*] lnk_in_valid lnk_in_sop lnk_in_data[*] spi_cs_n spi_mosi rst_n}]
set_input_delay -clock core_clk -min 0.0  $capture_inputs
set_input_delay -clock core_clk -max 10.0 $capture_inputs

set_output_delay -clock core_clk -min 0.0  [all_outputs]
set_output_delay -clock core_clk -max 10.0 [all_outputs]

# ---------------------------------------------------------------------------
# Scan data pins
# ---------------------------------------------------------------------------

# scan_en is 0 at every scan flop's enable, so no scan data pin is selected
# at the capture edge. The shift mode times those hops, on the same clock
# tree and period.
set scan_data [get_pins -quiet -hierarchical */SCD]
if {[llength $scan_data]} {
  set_false_path -to $scan_data
}

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

# The func mode's crossing bounds and hold exceptions are left out. Every
# domain runs on core_clk here, so a crossing is a single-cycle path on one
# clock, and its hold is a true check.
