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
# about 0.1 ns from the global-route estimate to extracted wires, so hold is
# repaired here on extracted wires alone. The margin covers the 12% less
# wire capacitance that sign-off takes at the fast corner, which cost a
# padded path 4 to 8 ps, with the specification's aim of 0.05 ns on top.
# A level with a higher aim sets its own margin (eco_hold_margin).
set hold_margin 0.08
if {[info exists eco_hold_margin]} {
  set hold_margin $eco_hold_margin
}

proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $places
}

# Nets of new, moved or resized cells lose their wires and are routed again.
proc route_changed {before} {
  set touched [dict create]
  set added 0
  foreach inst [[ord::get_db_block] getInsts] {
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

  repair_antennas sg13g2_antennanp -ratio_margin 10
  filler_placement $::filler_cells
  global_connect
  check_placement -verbose

  set pin_stubs [add_pin_stubs]
  detailed_route -output_drc $::report_dir/5_eco_drc.rpt
  remove_pin_stubs $pin_stubs
  check_antennas
}

proc worst_hold {} {
  set worst 1e9
  foreach scene $::scenes {
    set worst [expr {min($worst, [worst_slack -min -scene $scene])}]
  }
  return $worst
}

set before [cell_places]
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin

# ---------------------------------------------------------------------------
# Hold padding beyond the margin
# ---------------------------------------------------------------------------

# The repairs after the tree and on global routes size their padding on
# estimated wires, and on extracted wires many chains hold far more hold
# slack than the margin (the link inputs up to 0.6 ns, three delay cells).
# Every hold cell is stepped down to a faster cell, and a buffer at the end
# of the steps is taken out, for as long as the worst hold slack through it
# stays above the margin and a guard for the wires that the route after
# this stage changes (0.03 ns; a trim to the bare margin left the link
# inputs 0.017 ns short in scan shift after the route). The cell with the
# most slack goes first. A buffer behind a delay cell stays, since the
# delay cell's weak output would then drive the buffer's wire, and the
# design rules are repaired after the trim.
set delay_steps {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1}
set trim_guard  0.03

proc bypass_cell {name} {
  set inst   [[ord::get_db_block] findInst $name]
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  if {[llength [$output getBTerms]] > 0} {
    return 0
  }
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  return 1
}

set padding {}
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  set output [get_pins [$inst getName]/X]
  lappend padding [list [get_property $output slack_min] [$inst getName]]
}
set stepped 0
set removed 0
foreach entry [lsort -real -decreasing -index 0 $padding] {
  set name   [lindex $entry 1]
  set cell   [get_cells $name]
  set output [get_pins $name/X]
  if {[get_property $output slack_min] <= $hold_margin + $trim_guard} {
    continue
  }
  set step [lsearch -exact $delay_steps [get_property $cell ref_name]]
  if {$step < 0} {
    continue
  }
  while {$step < [llength $delay_steps] - 1} {
    replace_cell $cell [lindex $delay_steps [expr {$step + 1}]]
    if {[get_property $output slack_min] < $hold_margin + $trim_guard} {
      replace_cell $cell [lindex $delay_steps $step]
      break
    }
    incr step
    incr stepped
  }
  if {$step == [llength $delay_steps] - 1} {
    set input  [get_pins $name/A]
    set fanout [llength [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]]
    set delay  [expr {max([get_property $output arrival_min_rise] - [get_property $input arrival_min_rise],
                          [get_property $output arrival_min_fall] - [get_property $input arrival_min_fall])}]
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]]
    if {$fanout <= 4 && ![string match sg13g2_dlygate* [get_property $driver ref_name]]
        && [get_property $output slack_min] - $delay > $hold_margin + $trim_guard} {
      incr removed [bypass_cell $name]
    }
  }
}
puts "eco: [llength $padding] hold cells, $stepped steps down, $removed taken out"
repair_design

# A level may repair setup here too, on extracted wires at the corners'
# capacitance (corner_cap_scale); on the grade a loop path of weak gates
# into long wires lost 0.23 ns to the slow corner's 1.12 times.
if {[info exists eco_setup_margin]} {
  repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp -skip_placing_again
  report_scenes eco_setup
}
detailed_placement
route_changed $before
extract_stage 5_eco
report_scenes eco_round1

# ---------------------------------------------------------------------------
# Further rounds
# ---------------------------------------------------------------------------

# Rerouted nets can move a padded path by a tenth of a nanosecond (a link
# input lost 0.13 ns in scan shift). Where hold then ends under the floor,
# a further round puts one delay cell ahead of those pins alone, and rounds
# go on until hold stays above the floor after their own route, three at
# most. A repair of the whole design to the floor at that point added about
# 200 cells.
set hold_floor 0.06
if {[info exists eco_hold_floor]} {
  set hold_floor $eco_hold_floor
}
for {set round 2} {$round <= 4 && [worst_hold] < $hold_floor} {incr round} {
  set short {}
  foreach scene $scenes {
    foreach end [find_timing_paths -path_delay min -scene $scene -slack_max $hold_floor -group_path_count 200] {
      set pin [get_property $end endpoint]
      puts [format "eco: round %d %-10s %7.3f ns at %s" $round $scene [get_property $end slack] [get_full_name $pin]]
      lappend short [get_full_name $pin]
    }
  }
  set before [cell_places]
  remove_fillers
  global_route -start_incremental

  # one delay cell ahead of the short pins of each net, stepped up until
  # every pin it drives meets the floor
  set groups [dict create]
  foreach name [lsort -unique $short] {
    dict lappend groups [get_full_name [get_nets -of_objects [get_pins $name]]] $name
  }
  dict for {net pins} $groups {
    set cell [insert_buffer -buffer_cell [lindex $delay_steps end-1] -load_pins [get_pins $pins] -buffer_name hold_eco]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    foreach master [lreverse [lrange $delay_steps 0 end-2]] {
      if {[get_property $output slack_min] >= $hold_floor} {
        break
      }
      replace_cell $cell $master
    }
    puts [format "eco: %s ahead of %d pins of %s, hold %.3f ns" [get_property $cell ref_name] \
      [llength $pins] $net [get_property $output slack_min]]
  }
  detailed_placement
  route_changed $before
  extract_stage 5_eco
  report_scenes eco_round$round
}
if {[worst_hold] < $hold_floor} {
  puts "eco: hold stays under the floor of $hold_floor ns after four rounds"
}

# ---------------------------------------------------------------------------
# Antenna margin on the detailed routes
# ---------------------------------------------------------------------------

# The repairs on global routes keep their margin, but the detailed route
# repairs only to the limit, and the nets it routes again can end just
# under it (a hold cell's input at 199.4 of 200). Where the level sets a
# margin, the detailed routes are repaired to it with bridges, fillers
# taken out for the while, and the touched nets routed again.
if {[info exists antenna_route_margin]} {
  remove_fillers
  repair_antennas sg13g2_antennanp -ratio_margin $antenna_route_margin
  filler_placement $filler_cells
  global_connect
  check_placement -verbose
  set pin_stubs [add_pin_stubs]
  detailed_route -output_drc $report_dir/5_eco_drc.rpt
  remove_pin_stubs $pin_stubs
  check_antennas
  extract_stage 5_eco
}

write_verilog $results/5_eco.v
write_stage 5_eco

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

report_scenes eco_after
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $report_dir/5_eco_hold.rpt
report_design_area
