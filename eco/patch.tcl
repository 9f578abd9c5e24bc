# ===========================================================================
# patch.tcl  Release 1.2 cones copied into the release 1.1 layout
# ===========================================================================

source [file join [file dirname [info script]] .. flow setup.tcl]

set base_dir   [env_or BASE build/zuera]
set patch_file [env_or PATCH $results/eco_patch.tcl]
set report_dir $results/reports
file mkdir $report_dir

# ---------------------------------------------------------------------------
# Start layout
# ---------------------------------------------------------------------------

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $base_dir/6_final.odb
read_sdc $sdc_file
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layer_min-$signal_layer_max
set_timing_derate -early 0.95
set_timing_derate -late 1.05
load_scenes

set block [ord::get_db_block]
source $patch_file

set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}

proc cell_places {} {
  set places [dict create]
  foreach inst [$::block getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $places
}

set start_places [cell_places]

# output link ports and their slack
set link_outputs [get_ports {lnk_out_valid lnk_out_sop lnk_out_data[*]}]

proc port_slacks {stage} {
  foreach port $::link_outputs {
    puts [format "%s: %-18s setup %7.3f ns (func_slow)  hold %7.3f ns (func_fast)" $stage [get_full_name $port] \
      [get_property [lindex [find_timing_paths -to $port -path_delay max -scene func_slow] 0] slack] \
      [get_property [lindex [find_timing_paths -to $port -path_delay min -scene func_fast] 0] slack]]
  }
}

# Fill cells leave room for the new cells and are placed again before the
# route.
remove_fillers
global_route -start_incremental

# ---------------------------------------------------------------------------
# Netlist edits
# ---------------------------------------------------------------------------

set touched [dict create]

proc touch {net} {
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
    dict set ::touched [$net getName] $net
  }
}

proc patch_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map [list \[ \\\[ \] \\\]] $name]]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the start layout"
  }
  return $inst
}

# An existing pin's net, taken before any pin is moved.
proc start_net {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $inst_name has no pin $pin"
  }
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $::block "eco_${inst_name}_$pin"]
  }
  return [$iterm getNet]
}

proc token_net {token} {
  switch [lindex $token 0] {
    net { return [patch_net [lindex $token 1]] }
    old { return [start_net [lindex $token 1] [lindex $token 2]] }
  }
  error "eco: unknown net token $token"
}

# Flops become scan flops as in the floorplan, the rest keep their master.
proc scan_master {master} {
  if {[regexp {^sg13g2_dfrbp(q?)_([12])$} $master -> q_only drive]} {
    return sg13g2_sdfrbp${q_only}_$drive
  }
  return $master
}

set clock_nets [dict create]
foreach entry $eco_clocks {
  lassign $entry name pin source prefer siblings
  if {[llength $prefer] > 0} {
    dict set clock_nets $name [start_net {*}[lindex $prefer 0]]
  }
}

set new_cells {}
foreach entry $eco_cells {
  lassign $entry name master
  set db_master [[ord::get_db] findMaster [scan_master $master]]
  if {$db_master eq "NULL"} {
    error "eco: no master [scan_master $master] for $name"
  }
  # Brackets in a name are stored escaped, as the release 1.1 netlist has
  # them, or the parasitics of the cell's nets do not match it by name.
  lappend new_cells [odb::dbInst_create $block $db_master [string map [list \[ \\\[ \] \\\]] $name]]
}

set endpoint_nets {}
foreach entry $eco_endpoints {
  lappend endpoint_nets [token_net [lrange $entry 2 end]]
}
foreach entry $eco_connections {
  lassign $entry name pin
  set net [token_net [lrange $entry 2 end]]
  [[find_inst $name] findITerm $pin] connect $net
  touch $net
}
foreach entry $eco_endpoints net $endpoint_nets {
  lassign $entry name pin
  set iterm [[find_inst $name] findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}
puts "eco: [llength $new_cells] cells added, [llength $eco_endpoints] endpoints moved to new cones"

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

proc net_reach {point net {skip ""}} {
  lassign $point x0 y0
  set best 1e12
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $skip} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set best [expr {min($best, abs($x - $x0) + abs($y - $y0))}]
  }
  return $best
}

proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# The nearest of the siblings' nets to a point, among those that drive
# fewer than the Liberty fanout limit of eight pins where there is one.
proc nearest_sibling_net {point pin siblings {skip ""}} {
  set nets [dict create]
  foreach name $siblings {
    set iterm [[find_inst $name] findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getNet] getName] [$iterm getNet]
    }
  }
  set best ""
  set best_key {}
  dict for {name net} $nets {
    set key [list [expr {[sink_count $net] >= 8}] [net_reach $point $net $skip]]
    if {$best eq "" || [lindex $key 0] < [lindex $best_key 0]
        || ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1])} {
      set best $net
      set best_key $key
    }
  }
  if {$best eq ""} {
    error "eco: no net of $pin among the siblings"
  }
  return $best
}

# Each new cell moves to the mean of the cells that it shares a net with,
# from the transmitter's centre. Nets of more than 16 pins (clocks, resets,
# enables) do not pull, and cells in the fixed list stay.
set anchor_x 0.0
set anchor_y 0.0
set anchor_count 0
foreach inst [$block getInsts] {
  if {[string match u_core.u_link_tx.* [$inst getName]]} {
    lassign [$inst getLocation] x y
    set anchor_x [expr {$anchor_x + $x}]
    set anchor_y [expr {$anchor_y + $y}]
    incr anchor_count
  }
}
set transmitter [list [expr {$anchor_x / $anchor_count}] [expr {$anchor_y / $anchor_count}]]

set is_new [dict create]
set position [dict create]
foreach inst $new_cells {
  dict set is_new [$inst getName] 1
  dict set position [$inst getName] $transmitter
}

proc spread {fixed} {
  for {set pass 0} {$pass < 40} {incr pass} {
    foreach inst $::new_cells {
      if {[dict exists $fixed [$inst getName]]} {
        continue
      }
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} {
          continue
        }
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {$other_inst eq $inst} {
            continue
          }
          if {[dict exists $::is_new [$other_inst getName]]} {
            lassign [dict get $::position [$other_inst getName]] x y
          } else {
            lassign [$other_inst getLocation] x y
          }
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
      }
      if {$count > 0} {
        dict set ::position [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
      }
    }
  }
}
spread {}

# a buffer ahead of the given input pins of one net, by database edits
set buffer_count 0
proc buffer_loads {iterms x y prefix} {
  set net [[lindex $iterms 0] getNet]
  incr ::buffer_count
  set name ${prefix}_$::buffer_count
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster sg13g2_buf_2] $name]
  set out [odb::dbNet_create $::block ${name}_net]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $out
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $out
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  touch $net
  touch $out
  return $buffer
}

# ---------------------------------------------------------------------------
# Clocks of the new cells
# ---------------------------------------------------------------------------

# A new gate takes the old net of the clock pin that it drives now. A new
# register takes a leaf net that a new cell of its clock already uses, where
# that has room, so that a gate's enable is clocked with the gate; else the
# nearest leaf net of its clock with room. Each stands at its leaf's buffer,
# and joins the placement's sink region that holds the buffer, if any.
set fixed [dict create]
set source_nets [dict create]
foreach entry $eco_clocks {
  lassign $entry name pin source prefer siblings
  set inst [find_inst $name]
  set net ""
  if {[dict exists $clock_nets $name]} {
    set net [dict get $clock_nets $name]
  } elseif {[dict exists $source_nets $source]} {
    foreach used [dict get $source_nets $source] {
      if {$net eq "" && [sink_count $used] < 8} {
        set net $used
      }
    }
  }
  if {$net eq ""} {
    set net [nearest_sibling_net [dict get $position $name] CLK $siblings]
  }
  if {![dict exists $source_nets $source] || $net ni [dict get $source_nets $source]} {
    dict lappend source_nets $source $net
  }

  # A new gate that clocks only new registers takes the net one buffer
  # above its leaf, where it has room: on the leaf its registers were the
  # latest core_clk pins in scan shift by 0.3 ns, one buffer up by 0.04 ns.
  # Two buffers up the net's driver stood 900 um away at the west end.
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [llength $prefer] == 0} {
    for {set level 0} {$level < 1} {incr level} {
      set leaf_driver [[$net getFirstOutput] getInst]
      if {[lsearch -exact $clock_buffers [[$leaf_driver getMaster] getName]] < 0} {
        break
      }
      set upper [[$leaf_driver findITerm A] getNet]
      if {[sink_count $upper] >= 8} {
        break
      }
      set net $upper
    }
  }
  [$inst findITerm $pin] connect $net
  touch $net
  set driver [[$net getFirstOutput] getInst]
  lassign [$driver getLocation] x y
  dict set position $name [list $x $y]
  dict set fixed $name 1
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $region addInst $inst
      }
    }
  }
  puts [format "eco: %-56s %s on %s, %d sinks" $name $pin [$net getName] [sink_count $net]]
}

# Registers behind a new gate stand at that gate, which drives them
# directly: spread over 100 um their clock pins saw 0.25 ns of slew from
# the gate, and a buffer among them made them the latest core_clk pins in
# scan shift. A gate with more than four gets a buffer.
foreach inst $new_cells {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [[$clock getNet] getFirstOutput] eq "NULL"} {
    continue
  }
  set gate [[[$clock getNet] getFirstOutput] getInst]
  if {[dict exists $is_new [$gate getName]] && [dict exists $fixed [$gate getName]]} {
    dict set position [$inst getName] [dict get $position [$gate getName]]
    dict set fixed [$inst getName] 1
  }
}
set gated_clock_buffers {}
foreach inst $new_cells {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [dict exists $is_new [[$iterm getInst] getName]]} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] > 4} {
    lassign [dict get $position [$inst getName]] x y
    set buffer [buffer_loads $sinks $x $y eco_clock]
    $buffer swapMaster [[ord::get_db] findMaster sg13g2_buf_4]
    lappend new_cells $buffer
    dict set is_new [$buffer getName] 1
    dict set position [$buffer getName] [list $x $y]
    dict set fixed [$buffer getName] 1
    lappend gated_clock_buffers [$buffer getName]
    puts [format "eco: %s buffers the %d clock pins behind %s" [$buffer getName] [llength $sinks] [$inst getName]]
  }
}
spread $fixed
foreach inst $new_cells {
  lassign [dict get $position [$inst getName]] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# ---------------------------------------------------------------------------
# Legalization
# ---------------------------------------------------------------------------

# Each new cell takes the free stretch of row nearest to where it stands,
# inside its own sink region or outside all of them, largest cells first.
# The legalizer then runs with every start cell locked, and no start cell
# may move.
proc free_rows {skip region_name} {
  set blocked [dict create]
  foreach inst [$::block getInsts] {
    if {[dict exists $skip [$inst getName]] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend blocked [list [$box yMin] [$box yMax]] [list [$box xMin] [$box xMax]]
  }
  set inside {}
  foreach region [$::block getRegions] {
    foreach box [$region getBoundaries] {
      if {[$region getName] eq $region_name} {
        set inside [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } else {
        dict lappend blocked [list [$box yMin] [$box yMax]] [list [$box xMin] [$box xMax]]
      }
    }
  }
  set rows {}
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set intervals {}
    if {$inside ne ""} {
      lassign $inside x0 y0 x1 y1
      if {[$box yMin] < $y0 || [$box yMax] > $y1} {
        continue
      }
      lappend intervals [list [$box xMin] $x0] [list $x1 [$box xMax]]
    }
    dict for {span parts} $blocked {
      lassign $span y0 y1
      if {$y0 < [$box yMax] && $y1 > [$box yMin]} {
        lappend intervals {*}$parts
      }
    }
    set gaps {}
    set x [$box xMin]
    foreach interval [lsort -integer -index 0 $intervals] {
      lassign $interval x0 x1
      if {$x0 > $x} {
        lappend gaps [list $x [expr {min($x0, [$box xMax])}]]
      }
      set x [expr {max($x, $x1)}]
    }
    if {$x < [$box xMax]} {
      lappend gaps [list $x [$box xMax]]
    }
    lappend rows [list [$box yMin] [$box xMin] [[$row getSite] getWidth] [$row getOrient] $gaps]
  }
  return $rows
}

proc take_gaps {insts} {
  set skip [dict create]
  foreach inst $insts {
    dict set skip [$inst getName] 1
  }
  set region_rows [dict create]
  set order {}
  foreach inst $insts {
    lappend order [list [[$inst getMaster] getWidth] $inst]
  }
  foreach entry [lsort -integer -decreasing -index 0 $order] {
    lassign $entry width inst
    set region_name [expr {[$inst getRegion] eq "NULL" ? "" : [[$inst getRegion] getName]}]
    if {![dict exists $region_rows $region_name]} {
      dict set region_rows $region_name [free_rows $skip $region_name]
    }
    set rows [dict get $region_rows $region_name]
    lassign [$inst getLocation] tx ty
    set best ""
    set best_cost 1e18
    set index 0
    foreach row $rows {
      lassign $row y x_origin site orient gaps
      set dy [expr {abs($y - $ty)}]
      if {$dy < $best_cost} {
        set gap_index 0
        foreach gap $gaps {
          lassign $gap x0 x1
          set first [expr {$x_origin + (($x0 - $x_origin + $site - 1) / $site) * $site}]
          set last  [expr {$x_origin + (($x1 - $width - $x_origin) / $site) * $site}]
          if {$last >= $first} {
            set x [expr {min(max($tx, $first), $last)}]
            set x [expr {$x_origin + (($x - $x_origin) / $site) * $site}]
            if {$x < $first} {
              set x $first
            }
            set cost [expr {abs($x - $tx) + $dy}]
            if {$cost < $best_cost} {
              set best_cost $cost
              set best [list $index $gap_index $x $y $orient]
            }
          }
          incr gap_index
        }
      }
      incr index
    }
    if {$best eq ""} {
      error "eco: no free row for [$inst getName]"
    }
    lassign $best index gap_index x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set row [lindex $rows $index]
    lassign [lindex $row 4 $gap_index] x0 x1
    set gaps [lreplace [lindex $row 4] $gap_index $gap_index [list $x0 $x] [list [expr {$x + $width}] $x1]]
    lset rows $index 4 $gaps
    dict set region_rows $region_name $rows
  }
}

proc lock_start_cells {} {
  set statuses [dict create]
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_cells [$inst getName]]} {
      dict set statuses [$inst getName] [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  return $statuses
}

proc unlock_start_cells {statuses} {
  dict for {name status} $statuses {
    [$::block findInst $name] setPlacementStatus $status
  }
}

proc place_new_cells {} {
  set new {}
  foreach inst [$::block getInsts] {
    if {![dict exists $::start_cells [$inst getName]]} {
      lappend new $inst
    }
  }
  set statuses [lock_start_cells]
  take_gaps $new
  detailed_placement
  unlock_start_cells $statuses
  check_start_cells legalization
}

proc check_start_cells {step} {
  set moved {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_cells $name] && ![string match FILLER_* $name]
        && [lindex [dict get $::start_cells $name] 0] ne [$inst getLocation]} {
      lappend moved "$name [$inst getLocation] from [lindex [dict get $::start_cells $name] 0]"
    }
  }
  if {[llength $moved] > 0} {
    error "eco: [llength $moved] start cells moved in $step: [join [lrange $moved 0 9] {, }]"
  }
}
place_new_cells

# ---------------------------------------------------------------------------
# Nearest copies of the nets the patch reads
# ---------------------------------------------------------------------------

# A patch cell that reads a signal with a buffer tree, such as scan_en from
# its pad, takes the copy whose driver stands nearest, so that no new wire
# crosses the core to the tree's root.
set copies [dict create]
foreach entry $eco_alternatives {
  lassign $entry name pin choices
  dict set copies "$name $pin" $choices
}
set recopied 0
foreach inst $new_cells {
  lassign [$inst getLocation] x0 y0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set driver [$net getFirstOutput]
    set key "[[$driver getInst] getName] [[$driver getMTerm] getName]"
    if {![dict exists $copies $key]} {
      continue
    }
    set best $net
    lassign [[$driver getInst] getLocation] x y
    set best_distance [expr {abs($x - $x0) + abs($y - $y0)}]
    foreach choice [dict get $copies $key] {
      lassign $choice choice_name choice_pin
      set choice_inst [find_inst $choice_name]
      lassign [$choice_inst getLocation] x y
      set distance [expr {abs($x - $x0) + abs($y - $y0)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [[$choice_inst findITerm $choice_pin] getNet]
      }
    }
    if {$best ne $net} {
      touch $net
      $iterm disconnect
      $iterm connect $best
      touch $best
      incr recopied
      puts [format "eco: %s/%s from %s to %s, %.1f um" [$inst getName] [[$iterm getMTerm] getName] \
        [$net getName] [$best getName] [microns $best_distance]]
    }
  }
}
puts "eco: $recopied patch inputs moved to a nearer copy of their net"

# ---------------------------------------------------------------------------
# Resets of the new cells
# ---------------------------------------------------------------------------

foreach entry $eco_resets {
  lassign $entry name pin siblings
  set inst [find_inst $name]
  set net [nearest_sibling_net [$inst getLocation] RESET_B $siblings $inst]
  [$inst findITerm $pin] connect $net
  touch $net
  puts [format "eco: %-56s %s on %s, %d sinks" $name $pin [$net getName] [sink_count $net]]
}

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

# The flops of a chain in order, seen through the buffers, delay cells and
# inverter pairs on its scan wires.
proc chain_flops {head_net tail_net} {
  set flops {}
  set net $head_net
  while {$net ne $tail_net} {
    set nets [list [list $net 0]]
    set next ""
    while {[llength $nets] > 0 && $next eq ""} {
      set nets [lassign $nets entry]
      lassign $entry current inverted
      if {$current eq $tail_net && !$inverted} {
        set next tail
        break
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SCD" && !$inverted} {
          set next $inst
          break
        }
        if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
          lappend nets [list [[$inst findITerm X] getNet] $inverted]
        } elseif {[string match sg13g2_inv_* $master]} {
          lappend nets [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
        }
      }
    }
    if {$next eq "tail"} {
      break
    }
    if {$next eq ""} {
      error "eco: a chain breaks after [llength $flops] flops"
    }
    lappend flops $next
    set net [[$next findITerm Q] getNet]
  }
  return $flops
}

set chain_of [dict create]
set scan_pins {}
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set head_net [pad_core_net "scan_in\[$chain\]" p2c]
  set out_net  [pad_core_net "scan_out\[$chain\]" c2p]
  set tail_net [[[[$out_net getFirstOutput] getInst] findITerm B] getNet]
  set flops [chain_flops $head_net $tail_net]
  foreach inst $flops {
    dict set chain_of [$inst getName] $chain
  }
  lappend lengths [llength $flops]
}
puts "eco: chains hold [join $lengths /] flops before the patch"

# first cell other than a buffer or inverter up a clock pin's tree
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set driver [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Each new flop goes into a chain just ahead of the nearest chain flop with
# room and takes that flop's scan input. A flop below the same clock gate or
# multiplexer counts as 150 um nearer: the chains follow the clock tree, so
# both hops then stay on one branch in scan shift.
set roots [dict create]
dict for {other chain} $chain_of {
  dict set roots $other [clock_root [$block findInst $other]]
}
set pairs {}
foreach name $eco_registers {
  set inst [find_inst $name]
  set root [clock_root $inst]
  lassign [$inst getLocation] x0 y0
  dict for {other chain} $chain_of {
    lassign [[$block findInst $other] getLocation] x y
    set distance [expr {abs($x - $x0) + abs($y - $y0)}]
    set cost [expr {$distance + ([dict get $roots $other] eq $root ? 0 : [um 150])}]
    lappend pairs [list $cost $distance $name $other $chain]
  }
}
# the nearest candidate of each flop in each chain
set best [dict create]
foreach pair $pairs {
  lassign $pair cost distance name other chain
  if {![dict exists $best $name $chain] || $cost < [lindex [dict get $best $name $chain] 0]} {
    dict set best $name $chain $pair
  }
}

# The chains take the flops at the least total cost that keeps them within
# one flop of each other; all choices are tried.
proc assign_chains {names lengths} {
  if {[llength $names] == 0} {
    if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
      return {1e18 {}}
    }
    return {0 {}}
  }
  set names [lassign $names name]
  set result {1e18 {}}
  dict for {chain pair} [dict get $::best $name] {
    set next [lreplace $lengths $chain $chain [expr {[lindex $lengths $chain] + 1}]]
    lassign [assign_chains $names $next] cost choice
    set cost [expr {$cost + [lindex $pair 0]}]
    if {$cost < [lindex $result 0]} {
      set result [list $cost [linsert $choice 0 $pair]]
    }
  }
  return $result
}
lassign [assign_chains $eco_registers $lengths] total_cost choice

set stitched [dict create]
foreach pair $choice {
  lassign $pair cost distance name other chain
  set inst [find_inst $name]
  set next [$block findInst $other]
  set next_scan [$next findITerm SCD]
  set scan_net [$next_scan getNet]
  $next_scan disconnect
  [$inst findITerm SCD] connect $scan_net
  [$inst findITerm SCE] connect [[$next findITerm SCE] getNet]
  set out_net [output_net $inst Q]
  $next_scan connect $out_net
  touch $scan_net
  touch $out_net
  touch [[$next findITerm SCE] getNet]
  lappend scan_pins "[$next getName]/SCD"
  lset lengths $chain [expr {[lindex $lengths $chain] + 1}]
  dict set stitched $name $chain
  puts [format "eco: %-56s chain %d ahead of %s, %.1f um" $name $chain $other [microns $distance]]
}
if {[dict size $stitched] != [llength $eco_registers]} {
  error "eco: [expr {[llength $eco_registers] - [dict size $stitched]}] new flops found no chain"
}
puts "eco: chains hold [join $lengths /] flops"

# ---------------------------------------------------------------------------
# Loads of the patch
# ---------------------------------------------------------------------------


# The chains' balance sends some new flops to a chain whose nearest flop is
# hundreds of microns away. That scan wire alone took a new flop's output
# over its capacitance limit (360 fF against 300), so a long hop gets a
# buffer every 250 um.
set scan_buffers 0
foreach pair $choice {
  lassign $pair cost distance name other
  set steps [expr {int($distance / [um 250.0])}]
  lassign [[find_inst $name] getLocation] x0 y0
  lassign [[$block findInst $other] getLocation] x1 y1
  set load [[$block findInst $other] findITerm SCD]
  for {set step $steps} {$step >= 1} {incr step -1} {
    set fraction [expr {double($step) / ($steps + 1)}]
    set buffer [buffer_loads [list $load] [expr {$x0 + ($x1 - $x0) * $fraction}] \
                  [expr {$y0 + ($y1 - $y0) * $fraction}] eco_scan]
    set load [$buffer findITerm A]
    incr scan_buffers
  }
}

# Existing outputs that the copied cones load beyond the Liberty fanout
# limit of eight hand the new loads, and the farthest old ones where
# needed, to a buffer among them.
set fanout_buffers 0
dict for {name net} $touched {
  if {[$net getFirstOutput] eq "NULL"} {
    continue
  }
  lassign [[[$net getFirstOutput] getInst] getLocation] x0 y0
  while {[sink_count $net] > 8} {
    set loads {}
    set new_count 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      set is_old [dict exists $start_cells [[$iterm getInst] getName]]
      incr new_count [expr {!$is_old}]
      lappend loads [list $is_old [expr {-abs($x - $x0) - abs($y - $y0)}] $iterm]
    }
    set loads [lsort -integer -index 1 $loads]
    set loads [lsort -integer -index 0 $loads]
    set count [expr {min(8, max([sink_count $net] - 7, $new_count))}]
    set moved [lmap entry [lrange $loads 0 [expr {$count - 1}]] {lindex $entry 2}]
    set sum_x 0
    set sum_y 0
    foreach iterm $moved {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    buffer_loads $moved [expr {$sum_x / $count}] [expr {$sum_y / $count}] eco_fanout
    incr fanout_buffers
  }
}
puts "eco: $scan_buffers buffers on long scan hops, $fanout_buffers buffers for fanout"

# ---------------------------------------------------------------------------
# Timing of the patch
# ---------------------------------------------------------------------------

# Placement estimates stand for the wires until the route, and each round
# is checked again on extracted wires.
estimate_parasitics -placement

# The leaf buffer that drove the lnk_out_clk pad in release 1.1 now drives
# only the new gates and registers beside it. It takes the smallest clock
# buffer whose sinks see no more than 0.12 ns of slew at the slow corner,
# because a buffer sized for the pad's load spends most of the new logic's
# idle power in its own switching. The limit keeps the registers behind
# the new gates no later in scan shift than the release 1.1 tree's latest.
set leaf_slew_limit 0.12
set resized_buffers {}
foreach net [dict values $clock_nets] {
  set driver [[$net getFirstOutput] getInst]
  set original [[$driver getMaster] getName]
  if {[lsearch -exact $clock_buffers $original] < 0} {
    continue
  }
  set cell [get_cells [$driver getName]]
  foreach master $clock_buffers {
    replace_cell $cell $master
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
    if {$worst <= $leaf_slew_limit || $master eq $original} {
      break
    }
  }
  if {$master ne $original} {
    lappend resized_buffers [$driver getName]
    touch $net
    touch [[$driver findITerm A] getNet]
  }
  puts [format "eco: %s %s to %s, sink slew %.3f ns" [$driver getName] $original $master $worst]
}

report_scenes patched
port_slacks patched

# Hold cells go only where the patch needs them: at the output link ports,
# whose clock now passes the gate, and at pins of the new and changed
# cells. The margin is on this stage's extracted wires, and sign-off read
# the output link ports about 0.02 ns under it; 0.12 ns keeps the 0.05 ns
# aim with room at pins that the output ports' figure does not cover.
set hold_margin 0.12
set delay_steps {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1}

# The timer gives pin names with plain brackets, the database escapes them,
# and a pattern for get_pins needs them escaped.
proc plain_name {name} {
  return [string map [list \\ ""] $name]
}

proc pin_pattern {name} {
  return [string map [list \[ \\\[ \] \\\]] [plain_name $name]]
}

proc patch_pins {} {
  set pins [dict create]
  foreach port $::link_outputs {
    set pad_pin ""
    foreach iterm [[[$::block findBTerm [get_full_name $port]] getNet] getITerms] {
      if {[[$iterm getInst] findITerm c2p] ne "NULL"} {
        set pad_pin "[[$iterm getInst] getName]/c2p"
      }
    }
    dict set pins [get_full_name $port] $pad_pin
  }
  foreach entry $::eco_endpoints {
    lassign $entry name pin
    dict set pins [plain_name $name/$pin] [pin_pattern $name/$pin]
  }
  foreach pin $::scan_pins {
    dict set pins [plain_name $pin] [pin_pattern $pin]
  }
  foreach inst $::new_cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        dict set pins [plain_name $pin] [pin_pattern $pin]
      }
    }
  }
  return $pins
}

# endpoints of the patch under the limit in any scene, with the pin that a
# hold cell goes ahead of
proc short_pins {limit} {
  set pins [patch_pins]
  set short [dict create]
  foreach scene $::scenes {
    foreach end [find_timing_paths -path_delay min -scene $scene -slack_max $limit -group_path_count 2000] {
      set name [plain_name [get_full_name [get_property $end endpoint]]]
      if {[dict exists $pins $name] && [dict get $pins $name] ne ""} {
        dict set short [dict get $pins $name] [get_property $end slack]
      }
    }
  }
  return $short
}

set hold_cells {}
proc pad_hold {limit} {
  set statuses [lock_start_cells]
  set groups [dict create]
  dict for {pin slack} [short_pins $limit] {
    dict lappend groups [get_full_name [get_nets -of_objects [get_pins $pin]]] $pin
  }
  dict for {net pins} $groups {
    set cell [insert_buffer -buffer_cell [lindex $::delay_steps end-1] -load_pins [get_pins $pins] \
                -buffer_name eco_hold]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    foreach master [lreverse [lrange $::delay_steps 0 end-2]] {
      if {[get_property $output slack_min] >= $::hold_margin} {
        break
      }
      replace_cell $cell $master
    }
    lappend ::hold_cells [get_full_name $cell]
    puts [format "eco: %s %s ahead of %s, hold %.3f ns" [get_full_name $cell] [get_property $cell ref_name] \
      [join $pins " "] [get_property $output slack_min]]
  }
  unlock_start_cells $statuses
  return [dict size $groups]
}

pad_hold $hold_margin
report_scenes padded
port_slacks padded

# ---------------------------------------------------------------------------
# Route
# ---------------------------------------------------------------------------

# Nets of new cells and of moved pins lose their wires and are routed again,
# with antenna repair, fill and the macro pin stubs as in the route stage.
proc route_touched {before} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]
        || [dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
      }
    }
  }
  dict for {name net} $::touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $::touched] nets routed again"
  global_route -end_incremental

  repair_antennas sg13g2_antennanp -ratio_margin 10
  check_start_cells "antenna repair"
  filler_placement $::filler_cells
  global_connect
  check_placement -verbose

  set pin_stubs [add_pin_stubs]
  detailed_route -output_drc $::report_dir/5_eco_drc.rpt
  remove_pin_stubs $pin_stubs
  check_antennas
  set ::touched [dict create]
}

place_new_cells
route_touched $start_places
extract_stage 5_eco
report_scenes eco_round1
port_slacks eco_round1

# The placement estimate read the ports up to 0.09 ns above the extracted
# wires, so a further round pads the pins of the patch that the route left
# under the margin, up to two rounds.
for {set round 2} {$round <= 3 && [dict size [short_pins $hold_margin]] > 0} {incr round} {
  set before [cell_places]
  check_start_cells "route"
  remove_fillers
  global_route -start_incremental
  pad_hold $hold_margin
  check_start_cells "hold padding"
  place_new_cells
  route_touched $before
  extract_stage 5_eco
  report_scenes eco_round$round
  port_slacks eco_round$round
}
if {[dict size [short_pins $hold_margin]] > 0} {
  puts "eco: pins of the patch stay under the hold margin of $hold_margin ns"
}

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

write_verilog $results/5_eco.v
write_stage 5_eco

# start cells that are gone or changed, fill included
set removed {}
set changed {}
dict for {name place} $start_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend removed $name
  } elseif {[list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]] ne $place} {
    lappend changed $name
  }
}
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    lappend added [$inst getName]
  }
}
set handle [open $report_dir/5_eco_cells.txt w]
foreach name [lsort $added] {
  puts $handle "added\t$name\t[[[$block findInst $name] getMaster] getName]"
}
foreach {kind names} [list removed $removed changed $changed] {
  foreach name [lsort $names] {
    puts $handle "$kind\t$name\t[lindex [dict get $start_cells $name] 1]"
  }
}
close $handle
set new_fill [llength [lsearch -all $added FILLER_*]]
set old_fill [expr {[llength [lsearch -all $removed FILLER_*]] + [llength [lsearch -all $changed FILLER_*]]}]
puts "eco: [expr {[llength $added] - $new_fill}] cells added, [llength $hold_cells] of them hold cells"
puts "eco: [expr {[llength $removed] + [llength $changed] - $old_fill}] other start cells removed or changed"
puts "eco: fill placed again, $old_fill start fill cells removed or changed, $new_fill new"

# Setup read in this session after the netlist edits has been seen far off
# (-1.8 ns where a fresh load of the same database and wires read +0.645
# ns); the final stage reports it from a fresh load.
report_scenes eco_after
port_slacks eco_after
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $report_dir/5_eco_hold.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $report_dir/5_eco_setup.rpt
report_design_area
