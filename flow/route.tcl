# ===========================================================================
# route.tcl  Global route, repair, antennas, fill and detailed route
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]
load_design 4_cts
load_scenes

set block [ord::get_db_block]
set report_dir $results/reports
file mkdir $report_dir

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------

# Metal2 carries most pin access, so it keeps the largest reserve.
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4-Metal5 0.1

global_route -congestion_report_file $report_dir/5_route_congestion.rpt -verbose

# ---------------------------------------------------------------------------
# Repair on global routes
# ---------------------------------------------------------------------------

estimate_parasitics -global_routing
report_scenes route_global

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.03
# Hold is only brought near here. A margin of 0.15 ns on these estimates put
# up to four delay cells too many on the shared input nets of the link, which
# cost their setup at the slow corner. The ECO stage pads to its margin on
# extracted wires.
repair_timing -hold -hold_margin 0.05
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_scenes route_repaired

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------

repair_antennas sg13g2_antennanp -ratio_margin 10
check_antennas

# ---------------------------------------------------------------------------
# Fill cells
# ---------------------------------------------------------------------------

# Decap cells are left out, because they break M1.b in the kit's rules.
filler_placement $filler_cells
global_connect
check_placement -verbose

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------

set pin_stubs [add_pin_stubs]
detailed_route -output_drc $report_dir/5_route_drc.rpt
remove_pin_stubs $pin_stubs
check_antennas

write_verilog $results/5_route.v
write_stage 5_route

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

extract_stage 5_route
report_scenes route_extracted
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $report_dir/5_route_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $report_dir/5_route_hold.rpt
report_design_area
