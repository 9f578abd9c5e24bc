# ===========================================================================
# cts.tcl  Root gates, clock tree and timing repair
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]
load_design 3_place

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Modes and corners
# ---------------------------------------------------------------------------

# Hold is repaired at the fast corner too, and in both modes: scan shift
# paths cross clock domains in func but run on one clock in shift.
foreach lib $fast_libs {
  read_liberty $lib
}
dict for {mode sdc} $mode_sdc {
  set_mode $mode
  read_sdc $sdc
}
foreach mode [dict keys $mode_sdc] {
  define_scene ${mode}_slow -mode $mode -liberty $slow_libs
  define_scene ${mode}_fast -mode $mode -liberty $fast_libs
}
source $platform_dir/setRC.tcl

# ---------------------------------------------------------------------------
# Root clock gates
# ---------------------------------------------------------------------------

# The lanes stand at the four corners of the core, so their gated branches
# are balanced from the middle of the strip between the lower and upper
# lanes, on the spine under the core_clk pad.
set lower_top    {}
set upper_bottom {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $counter_macro} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yCenter] < [[$block getCoreArea] yCenter]} {
    lappend lower_top [$box yMax]
  } else {
    lappend upper_bottom [$box yMin]
  }
}
set gate_x [microns [[$block getCoreArea] xCenter]]
set gate_y [expr {([microns [tcl::mathfunc::max {*}$lower_top]] \
                   + [microns [tcl::mathfunc::min {*}$upper_bottom]]) / 2.0}]

set root_gates [get_cells -filter "ref_name =~ sg13g2_slgcp*" \
                  {*u_root_gate* u_core.u_list_root_gate*}]
puts "cts: [llength $root_gates] root gates at [format {%.1f %.1f} $gate_x $gate_y]"
set row_height [microns [[[lindex [$block getRows] 0] getBBox] dy]]
set offset 0
foreach gate $root_gates {
  set inst [$block findInst [get_full_name $gate]]
  set y [expr {$gate_y + (($offset % 2) ? 1 : -1) * (($offset + 1) / 2) * $row_height}]
  $inst setLocation [um [expr {$gate_x - [microns [[$inst getMaster] getWidth]] / 2.0}]] [um $y]
  $inst setPlacementStatus PLACED
  incr offset
}
detailed_placement
foreach gate $root_gates {
  [$block findInst [get_full_name $gate]] setPlacementStatus FIRM
}

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

estimate_parasitics -placement
# The slew limit at register clock pins is 150 ps at the typical corner,
# which is about 0.24 ns at the slow corner that the tree is built at. A
# leaf cluster is at most 100 um across: a register of a lane placed 350 um
# from its cluster had 161 ps on extracted wires at the typical corner,
# where the estimate after the tree showed 85 ps.
clock_tree_synthesis -sink_clustering_size 8 -sink_clustering_max_diameter 100 \
  -root_buf sg13g2_buf_16 -max_sink_slew 0.2 \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
detailed_placement

# ---------------------------------------------------------------------------
# Constraints on the built tree
# ---------------------------------------------------------------------------

# Port delays count from each clock at its pin, so the constraints are read
# again over the tree and every clock is propagated.
set ::clock_tree_built 1
dict for {mode sdc} $mode_sdc {
  set_mode $mode
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

set report_dir $results/reports
file mkdir $report_dir
report_clock_latency > $report_dir/4_cts_latency.rpt
report_clock_skew > $report_dir/4_cts_skew.rpt

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

estimate_parasitics -placement
report_scenes cts
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $report_dir/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $report_dir/4_cts_hold.rpt
report_design_area

write_verilog $results/4_cts.v
write_stage 4_cts
