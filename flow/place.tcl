# ===========================================================================
# place.tcl  Placement, scan stitching and placed timing
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]
load_design 2_floorplan

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Free clock sinks
# ---------------------------------------------------------------------------

# The registers and gates on the ungated clocks are held in three boxes of
# the middle strip, so that the free trunks stay short: the core clock's
# beside the root gates on the spine, the link clock's at the west and east
# ends, where the link units meet their pads. The link clock multiplexer
# stands in the middle with the root gates and its test clock gate: at the
# west end its test clock came 0.8 ns after the core clock's registers in
# scan shift, against 0.3 ns here, and the tree stage added 681 hold cells
# against 172.
set lower_top    {}
set upper_bottom {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $counter_macro} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yCenter] < [[$block getCoreArea] yCenter]} {
    lappend lower_top [microns [$box yMax]]
  } else {
    lappend upper_bottom [microns [$box yMin]]
  }
}
set strip_y0 [expr {[tcl::mathfunc::max {*}$lower_top] + $macro_halo}]
set strip_y1 [expr {[tcl::mathfunc::min {*}$upper_bottom] - $macro_halo}]

set core_box    [$block getCoreArea]
set core_left   [microns [$core_box xMin]]
set core_right  [microns [$core_box xMax]]
set core_middle [microns [$core_box xCenter]]
set sink_width  180.0
set spine_width 110.0

set free_sinks [dict create \
  core_sinks [list [expr {$core_middle - $spine_width / 2}] [expr {$core_middle + $spine_width / 2}] {
    u_core.u_entry_fifo.u_fifo.u_write_side_gate.*
    u_core.u_entry_fifo.u_fifo.g_rd_pointer_sync*
    u_core.u_record_fifo.u_fifo.u_read_side_gate.*
    u_core.u_record_fifo.u_fifo.g_wr_pointer_sync*
    u_core.u_resets.u_por_reset.stage*
    u_core.u_resets.u_core_reset.stage*
    u_core.u_resets.u_record_read_reset.stage*
    u_core.u_resets.u_entry_write_reset.stage*
    u_core.u_resets.u_fifo_link_sync.*
    u_core.u_resets.u_link_ready_sync.*
    u_core.u_resets.link_request*
    u_core.u_resets.core_request*
    u_core.u_resets.record_read_reset*
    u_core.u_resets.entry_write_reset*
    u_core.u_regs.u_request_sync.*
    u_core.u_regs.u_answer_sync.*
    u_core.u_lnk_clock_mux.u_mux}] \
  link_west_sinks [list $core_left [expr {$core_left + $sink_width}] {
    u_core.u_link_rx.u_frame_gate.*
    u_core.u_link_rx.g_slot*.u_slot_gate.*
    u_core.u_link_rx.beat_*
    u_core.u_record_fifo.u_fifo.u_write_side_gate.*
    u_core.u_record_fifo.u_fifo.g_rd_pointer_sync*
    u_core.u_resets.u_link_por_reset.stage*
    u_core.u_resets.u_link_rst_sync.*
    u_core.u_resets.u_core_rst_sync.*
    u_core.u_resets.u_link_reset.stage*
    u_core.u_resets.u_fifo_link_reset.stage*
    u_core.u_link_snapshot.u_request_sync.*
    u_core.u_link_snapshot.u_copy_gate.*}] \
  link_east_sinks [list [expr {$core_right - $sink_width}] $core_right {
    u_core.u_entry_fifo.u_fifo.u_read_side_gate.*
    u_core.u_entry_fifo.u_fifo.g_wr_pointer_sync*
    u_core.u_link_tx.u_send_gate.*}]]

# A box over a macro that reaches into the strip, such as a list memory on
# the south strip of the two-lane level, moves up past the macro's halo.
proc box_rows {x0 x1 y0 y1} {
  set top $y0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match BLOCK* [[$inst getMaster] getType]]} {
      continue
    }
    set box [$inst getBBox]
    if {[microns [$box xMax]] + $::macro_halo <= $x0 || [microns [$box xMin]] - $::macro_halo >= $x1
        || [microns [$box yMin]] >= $y0} {
      continue
    }
    set top [expr {max($top, [microns [$box yMax]] + $::macro_halo)}]
  }
  if {$top > $y0} {
    return [list $top [expr {$top + $y1 - $y0}]]
  }
  return [list $y0 $y1]
}

# Where the level sets gates_by_registers, a box holds registers and the
# multiplexer only. The link units' registers then lie across the core from
# the boxes, and a gate held in a box drove a gated net across the core on
# every record. Left to the placer, each gate stands beside its registers.
set box_gates [expr {![info exists gates_by_registers] || !$gates_by_registers}]

# A level may add cells to a box. The link receiver's slot words take the
# input data from the west pads, 16 nets that each reached up to four slot
# words in the east region on every beat. Beside the pads, with their slot
# gates, only the record's 52 bits cross the core, once a record.
if {[info exists box_additions]} {
  dict for {name added} $box_additions {
    lassign [dict get $free_sinks $name] x0 x1 patterns
    dict set free_sinks $name [list $x0 $x1 [concat $patterns $added]]
  }
}

dict for {name spec} $free_sinks {
  lassign $spec x0 x1 patterns
  if {!$box_gates} {
    set patterns [lsearch -all -inline -not $patterns *_gate.*]
  }
  lassign [box_rows $x0 $x1 $strip_y0 $strip_y1] y0 y1
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [um $x0] [um $y0] [um $x1] [um $y1]
  set members 0
  foreach pattern $patterns {
    set matched 0
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]]} {
        $region addInst $inst
        incr matched
      }
    }
    if {$matched == 0} {
      error "place: no instance matches $pattern of $name"
    }
    incr members $matched
  }
  puts [format "place: %d cells held in %s, x %.1f to %.1f, y %.1f to %.1f um" \
    $members $name $x0 $x1 $y0 $y1]
}

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------

# Where the level asks for it, the root clock gates stand at their place
# under the tree during global placement, so that the logic of their enables
# is placed beside them. They are legalized with the rest.
if {$root_gates_early} {
  set root_gates [place_root_gates place]
  foreach gate $root_gates {
    [$block findInst [get_full_name $gate]] setPlacementStatus FIRM
  }
}

global_placement -timing_driven -skip_io -density $place_density

if {$root_gates_early} {
  foreach gate $root_gates {
    [$block findInst [get_full_name $gate]] setPlacementStatus PLACED
  }
}

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

# Each chain starts at its scan_in pad and ends at the B pin of the gate that
# drives its scan_out pad.
set chain_heads {}
set chain_tails {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set head_net [pad_core_net "scan_in\[$chain\]" p2c]
  set out_net  [pad_core_net "scan_out\[$chain\]" c2p]
  set tail_gate [[$out_net getFirstOutput] getInst]
  if {![string match *scan_tail* [$tail_gate getName]]} {
    error "place: scan_out\[$chain\] is driven by [$tail_gate getName], not by a scan tail gate"
  }
  set pad_x [lindex [[lindex [$head_net getITerms] 0] getAvgXY] 1]
  lappend chain_heads [list $pad_x $chain $head_net [$tail_gate findITerm B]]
}
set chain_heads [lsort -real -index 0 $chain_heads]

set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
}
set flops [lsort -integer -index 0 $flops]
set flop_count [llength $flops]
puts "place: $flop_count scan flops in $scan_chains chains"

# Columns of equal count from west to east, one a chain, in the order of the
# scan_in pads. A chain runs south down the west half of its column in bands
# and back north up the east half, so both ends lie near the north pads.
set band [um 40.0]
set first 0
for {set column 0} {$column < $scan_chains} {incr column} {
  set length [expr {$flop_count / $scan_chains + ($column < $flop_count % $scan_chains)}]
  set members [lrange $flops $first [expr {$first + $length - 1}]]
  incr first $length

  set half [expr {$length / 2}]
  set down {}
  set up {}
  foreach entry [lrange $members 0 [expr {$half - 1}]] {
    lassign $entry x y inst
    set row [expr {$y / $band}]
    lappend down [list [expr {-$row}] [expr {$row % 2 ? $x : -$x}] $inst]
  }
  foreach entry [lrange $members $half end] {
    lassign $entry x y inst
    set row [expr {$y / $band}]
    lappend up [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set down_sorted [lsort -command {apply {{a b} {
    set c [expr {[lindex $a 0] - [lindex $b 0]}]
    if {$c != 0} { return $c }
    return [expr {[lindex $a 1] - [lindex $b 1]}]
  }}} $down]
  set up_sorted [lsort -command {apply {{a b} {
    set c [expr {[lindex $a 0] - [lindex $b 0]}]
    if {$c != 0} { return $c }
    return [expr {[lindex $a 1] - [lindex $b 1]}]
  }}} $up]
  set order [lmap entry [concat $down_sorted $up_sorted] {lindex $entry 2}]

  lassign [lindex $chain_heads $column] pad_x chain head_net tail_pin
  set order [stitch_chain $order $head_net $tail_pin]
  puts "place: chain $chain holds [llength $order] flops, ends at [[lindex $order end] getName]"
}

# ---------------------------------------------------------------------------
# Repair and legalization
# ---------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
detailed_placement

# Synthesis maps to the smallest drives, so stretched nets cost up to 1.9 ns
# a gate once placed; sizing them here keeps the placed figure steady.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1
detailed_placement
optimize_mirroring
check_placement -verbose

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

estimate_parasitics -placement
set report_dir $results/reports
file mkdir $report_dir

check_setup -verbose
check_setup -verbose > $report_dir/3_place_check_setup.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $report_dir/3_place_setup.rpt
report_design_area

# Scan-in pins keep their setup checks while scan_en is held at 0, and a
# chain that passes from one clock domain to the next shows them as paths
# between the clocks. The second figure leaves those endpoints out.
puts "place: worst setup slack per clock at the slow corner, all ends and functional ends"
foreach clock [all_clocks] {
  set name [get_name $clock]
  set paths [find_timing_paths -path_group $name -path_delay max -sort_by_slack \
               -group_path_count 2000 -endpoint_path_count 1]
  set worst "none"
  set functional "none"
  foreach path $paths {
    set slack [format %.3f [get_property $path slack]]
    if {$worst eq "none"} {
      set worst $slack
    }
    if {![string match */SCD [get_full_name [get_property $path endpoint]]]} {
      set functional $slack
      break
    }
  }
  puts [format "  %-12s  %8s  %8s ns" $name $worst $functional]
}

write_verilog $results/3_place.v
write_stage 3_place
