# ===========================================================================
# eco.tcl  Hold repair on the routed database
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]
load_design 5_route
load_scenes

set block [ord::get_db_block]
set report_dir $results/reports
file mkdir $report_dir

# ---------------------------------------------------------------------------
# Timing on extracted wires
# ---------------------------------------------------------------------------

extract_stage 5_route
report_scenes eco_before

# ---------------------------------------------------------------------------
# Hold repair
# ---------------------------------------------------------------------------

# The SRAMs' data inputs need 0.35 ns of hold at the fast corner and lost
# about 0.1 ns from the global-route estimate to extracted wires. The margin
# also covers the 12% less wire capacitance that sign-off takes at the fast
# corner.
set hold_margin 0.10

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin

# ---------------------------------------------------------------------------
# Hold padding against setup
# ---------------------------------------------------------------------------

# The repairs after the tree and on global routes pad each input of the link
# and SPI for scan shift, whose ports are timed against the core clock, and
# size the padding on estimated wires. On extracted wires some of those
# chains hold hold slack far beyond the margin while their setup at the slow
# corner is short. Each delay cell on such a path is stepped down to a faster
# cell for as long as its worst hold slack stays above the margin.
set setup_short 0.5
set delay_steps {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1}

set padding {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $delay_steps $master] < 0 || $master eq [lindex $delay_steps end]} {
    continue
  }
  set output [get_pins [$inst getName]/X]
  if {[get_property $output slack_max] < $setup_short
      && [get_property $output slack_min] > $hold_margin} {
    lappend padding [list [get_property $output slack_max] [$inst getName]]
  }
}
set stepped 0
foreach entry [lsort -real -index 0 $padding] {
  set name   [lindex $entry 1]
  set cell   [get_cells $name]
  set output [get_pins $name/X]
  set step   [lsearch -exact $delay_steps [get_property $cell ref_name]]
  while {$step < [llength $delay_steps] - 1} {
    replace_cell $cell [lindex $delay_steps [expr {$step + 1}]]
    if {[get_property $output slack_min] < $hold_margin} {
      replace_cell $cell [lindex $delay_steps $step]
      break
    }
    incr step
    incr stepped
  }
}
puts "eco: [llength $padding] delay cells on short setup paths, $stepped steps down"
detailed_placement

# Nets of new, moved or resized cells lose their wires and are routed again.
set touched [dict create]
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now  [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  if {![dict exists $before $name]} {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $added cells added, [dict size $touched] nets routed again"
global_route -end_incremental

# ---------------------------------------------------------------------------
# Route again
# ---------------------------------------------------------------------------

repair_antennas sg13g2_antennanp -ratio_margin 10
filler_placement $filler_cells
global_connect
check_placement -verbose

set pin_stubs [add_pin_stubs]
detailed_route -output_drc $report_dir/5_eco_drc.rpt
remove_pin_stubs $pin_stubs
check_antennas

write_verilog $results/5_eco.v
write_stage 5_eco

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

extract_stage 5_eco
report_scenes eco_after
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $report_dir/5_eco_hold.rpt
report_design_area
