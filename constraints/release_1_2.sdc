# ===========================================================================
# release_1_2.sdc  Functional constraints added in release 1.2
# ===========================================================================

# Read after func.sdc in the functional mode.
set crossing_max 7.142

# ---------------------------------------------------------------------------
# Core to link crossings
# ---------------------------------------------------------------------------

set out_clock_stop_bit [get_cells *u_regs.ctrl_out_clk_stop*]

# CTRL.OUT_CLK_STOP is a static control bit taken into the link domain by
# the two-stage synchronizer of the output clock stop unit, so it is bounded
# like the other core to link crossings.
set_max_delay $crossing_max -ignore_clock_latency -from $out_clock_stop_bit -to [get_clocks lnk_in_clk]
# crossing into lnk_in_clk, captured by a synchronizer
set_false_path -hold -from $out_clock_stop_bit -to [get_clocks lnk_in_clk]
