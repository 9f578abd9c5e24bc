# ===========================================================================
# clock_trace.tcl  Clock tree of core_clk traced branch by branch
# ===========================================================================

foreach name {DB LIBS SDC OUT PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock_trace: $name is not set"
  }
}

# ---------------------------------------------------------------------------
# Design, constraints and parasitics
# ---------------------------------------------------------------------------

read_db $::env(DB)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  puts "clock_trace: extracted parasitics from $::env(SPEF)"
} else {
  estimate_parasitics -placement
  puts "clock_trace: parasitics estimated from placement"
}

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ---------------------------------------------------------------------------
# Walk the tree from the pad
# ---------------------------------------------------------------------------

# Every cell that passes the clock on is a node: the pad, buffers and
# inverters, clock gates, delay cells and the test clock multiplexers. A
# register or macro clock pin ends a path.
proc cell_kind {master} {
  switch -glob $master {
    sg13g2_IOPadIn { return pad }
    sg13g2_slgcp*  { return gate }
    sg13g2_lgcp*   { return gate }
    sg13g2_buf_*   { return buffer }
    sg13g2_inv_*   { return buffer }
    sg13g2_dlygate* { return buffer }
    sg13g2_mux2_*  { return mux }
    default        { return sink }
  }
}

proc output_iterm {inst} {
  if {[cell_kind [[$inst getMaster] getName]] eq "pad"} {
    return [$inst findITerm p2c]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc arrival {iterm} {
  set pin [get_pins -quiet [pin_name $iterm]]
  if {$pin eq ""} {
    return ""
  }
  return [get_property $pin arrival_max_rise]
}

set clock_port core_clk
if {[info exists ::env(CLOCK_PORT)] && $::env(CLOCK_PORT) ne ""} {
  set clock_port $::env(CLOCK_PORT)
}
set pad_port [$block findBTerm $clock_port]
set pad_net  [$pad_port getNet]
set pad_inst ""
foreach iterm [$pad_net getITerms] {
  if {[cell_kind [[[$iterm getInst] getMaster] getName]] eq "pad"} {
    set pad_inst [$iterm getInst]
  }
}
if {$pad_inst eq ""} {
  error "clock_trace: no pad on $clock_port"
}

# node(name) = {kind master parent depth}; sinks collect {pin arrival path}
array set node {}
set sinks {}
set pending [list [list $pad_inst "" 0]]
while {[llength $pending] > 0} {
  set pending [lassign $pending item]
  lassign $item inst parent depth
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  set kind   [cell_kind $master]
  set node($name) [list $kind $master $parent $depth]
  set out [output_iterm $inst]
  if {$out eq "" || [$out getNet] eq "NULL"} {
    continue
  }
  foreach load [[$out getNet] getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set child [$load getInst]
    set child_kind [cell_kind [[$child getMaster] getName]]
    set mterm [[$load getMTerm] getName]
    if {$child_kind eq "sink" || ($child_kind eq "gate" && $mterm ne "CLK") \
          || ($child_kind eq "mux" && $mterm eq "S")} {
      if {$child_kind eq "sink"} {
        lappend sinks [list $load $name [expr {$depth + 1}]]
      }
      continue
    }
    lappend pending [list $child $name [expr {$depth + 1}]]
  }
}

# ---------------------------------------------------------------------------
# Branch of every node
# ---------------------------------------------------------------------------

# The branch is the first clock gate below the pad, or "trunk" above every
# gate. A gate below it is a leaf gate, and a memory port gate where it
# drives a macro clock pin.
proc chain_of {name} {
  set chain {}
  while {$name ne ""} {
    set chain [linsert $chain 0 $name]
    set name [lindex $::node($name) 2]
  }
  return $chain
}

proc root_of {chain} {
  foreach name $chain {
    if {[lindex $::node($name) 0] eq "gate"} {
      return $name
    }
  }
  return ""
}

proc leaf_gate_of {chain root} {
  set leaf ""
  set seen 0
  foreach name $chain {
    if {$name eq $root} {
      set seen 1
      continue
    }
    if {$seen && [lindex $::node($name) 0] eq "gate"} {
      set leaf $name
    }
  }
  return $leaf
}

proc short_name {name} {
  regsub {^u_core\.} $name {} name
  regsub {\.u_icg$} $name {} name
  return $name
}

proc area_um2 {master} {
  set m [[ord::get_db] findMaster $master]
  return [expr {double([$m getWidth]) * [$m getHeight] / $::dbu / $::dbu}]
}

# ---------------------------------------------------------------------------
# Sinks by branch
# ---------------------------------------------------------------------------

array set branch_sinks {}
array set macro_gates {}
foreach sink $sinks {
  lassign $sink iterm parent depth
  set chain [chain_of $parent]
  set root  [root_of $chain]
  if {$root eq ""} {
    set root "trunk"
  }
  set leaf [leaf_gate_of $chain $root]
  set pin  [pin_name $iterm]
  set sink_master [[[$iterm getInst] getMaster] getName]
  if {[string match sg13g2_*_sram_* $sink_master] || [string match RM_* $sink_master]} {
    set macro_gates($leaf) 1
  }
  set late [arrival $iterm]
  if {$late eq ""} {
    continue
  }
  set buffers 0
  foreach name $chain {
    if {[lindex $node($name) 0] eq "buffer"} {
      incr buffers
    }
  }
  lappend branch_sinks($root) [list $pin $late $depth $buffers $chain $leaf]
}

# buffers and their area in each branch, trunk included
array set branch_buffers {}
array set branch_area {}
foreach name [array names node] {
  lassign $node($name) kind master parent depth
  if {$kind ne "buffer"} {
    continue
  }
  set root [root_of [chain_of $name]]
  if {$root eq ""} {
    set root "trunk"
  }
  incr branch_buffers($root)
  set branch_area($root) [expr {[info exists branch_area($root)] ? $branch_area($root) : 0.0}]
  set branch_area($root) [expr {$branch_area($root) + [area_um2 $master]}]
}

# ---------------------------------------------------------------------------
# Insertion split at each branch's latest pin
# ---------------------------------------------------------------------------

proc pin_arrival {inst_name mterm} {
  set pin [get_pins -quiet "$inst_name/$mterm"]
  if {$pin eq ""} {
    return 0.0
  }
  return [get_property $pin arrival_max_rise]
}

proc input_pin {inst_name} {
  set master [lindex $::node($inst_name) 1]
  switch -glob $master {
    sg13g2_IOPad* { return pad }
    sg13g2_slgcp* { return CLK }
    sg13g2_mux2_* { return A0 }
    default       { return A }
  }
}

proc output_pin {inst_name} {
  set master [lindex $::node($inst_name) 1]
  switch -glob $master {
    sg13g2_IOPad* { return p2c }
    sg13g2_slgcp* { return GCLK }
    default       { return X }
  }
}

set out [open $::env(OUT) w]
puts $out [join {branch sinks macro_pins levels_min levels_max buffers buffer_area_um2 earliest_ns latest_ns spread_ns latest_pin pad_ns trunk_ns root_gate_ns branch_ns leaf_gate_ns leaf_ns} "\t"]

set pad_name [$pad_inst getName]
set all_early 1e9
set all_late  -1e9
foreach root [lsort [array names branch_sinks]] {
  set rows $branch_sinks($root)
  set early 1e9
  set late  -1e9
  set latest ""
  set levels_min 1000
  set levels_max 0
  set macro_pins 0
  foreach row $rows {
    lassign $row pin arrival depth buffers chain leaf
    set early_pin [get_property [get_pins $pin] arrival_min_rise]
    set early [expr {min($early, $early_pin)}]
    if {$arrival > $late} {
      set late $arrival
      set latest $row
    }
    set levels_min [expr {min($levels_min, $depth)}]
    set levels_max [expr {max($levels_max, $depth)}]
    if {[string match *_CLK $pin]} {
      incr macro_pins
    }
  }
  set all_early [expr {min($all_early, $early)}]
  set all_late  [expr {max($all_late, $late)}]

  lassign $latest pin arrival depth buffers chain leaf
  set pad_out [pin_arrival $pad_name [output_pin $pad_name]]
  if {$root eq "trunk"} {
    set parts [list $pad_out [expr {$arrival - $pad_out}] 0 0 0 0]
  } else {
    set root_in   [pin_arrival $root CLK]
    set root_out  [pin_arrival $root GCLK]
    if {$leaf ne ""} {
      set leaf_in  [pin_arrival $leaf CLK]
      set leaf_out [pin_arrival $leaf GCLK]
    } else {
      set leaf_in  $arrival
      set leaf_out $arrival
    }
    set parts [list $pad_out [expr {$root_in - $pad_out}] [expr {$root_out - $root_in}] \
                 [expr {$leaf_in - $root_out}] [expr {$leaf_out - $leaf_in}] [expr {$arrival - $leaf_out}]]
  }
  set buffer_count [expr {[info exists branch_buffers($root)] ? $branch_buffers($root) : 0}]
  set buffer_area  [expr {[info exists branch_area($root)] ? $branch_area($root) : 0.0}]
  set fields [list [short_name $root] [llength $rows] $macro_pins $levels_min $levels_max \
                $buffer_count [format %.1f $buffer_area] [format %.3f $early] [format %.3f $late] \
                [format %.3f [expr {$late - $early}]] $pin]
  foreach part $parts {
    lappend fields [format %.3f $part]
  }
  puts $out [join $fields "\t"]
}

# trunk buffers above the gates
set trunk_count [expr {[info exists branch_buffers(trunk)] ? $branch_buffers(trunk) : 0}]
set trunk_area  [expr {[info exists branch_area(trunk)] ? $branch_area(trunk) : 0.0}]
puts $out [join [list "(trunk buffers)" 0 0 0 0 $trunk_count [format %.1f $trunk_area] \
                   0 0 0 - 0 0 0 0 0 0] "\t"]
close $out

# ---------------------------------------------------------------------------
# Path to the latest pin, cell by cell
# ---------------------------------------------------------------------------

set latest_row ""
set latest_arrival -1e9
foreach root [array names branch_sinks] {
  foreach row $branch_sinks($root) {
    if {[lindex $row 1] > $latest_arrival} {
      set latest_arrival [lindex $row 1]
      set latest_row $row
    }
  }
}
lassign $latest_row pin arrival depth buffers chain leaf
puts "clock_trace: [llength $sinks] sinks, [array size node] cells on the tree"
puts [format "clock_trace: %s pins %.3f to %.3f ns, latest %s" $clock_port $all_early $all_late $pin]
set previous 0.0
foreach name $chain {
  set in  [pin_arrival $name [input_pin $name]]
  set out_arrival [pin_arrival $name [output_pin $name]]
  set inst [$block findInst $name]
  set location [$inst getLocation]
  puts [format "  %-26s %8.3f %8.3f  wire %6.3f  cell %6.3f  at %7.1f %7.1f  %s" \
          [lindex $node($name) 1] $in $out_arrival [expr {$in - $previous}] [expr {$out_arrival - $in}] \
          [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}] \
          [short_name $name]]
  set previous $out_arrival
}
puts [format "  %-26s %8.3f  wire %6.3f  %s" sink $arrival [expr {$arrival - $previous}] $pin]
# ---------------------------------------------------------------------------
# Memory clock pins against their branch's registers
# ---------------------------------------------------------------------------

set memory_file "[file rootname $::env(OUT)]_memories.tsv"
set out [open $memory_file w]
puts $out [join {pin branch port_gate levels arrival_late_ns arrival_early_ns registers_median_ns ahead_ns port_gate_ns} "\t"]
foreach root [lsort [array names branch_sinks]] {
  set register_arrivals {}
  foreach row $branch_sinks($root) {
    if {![string match *_CLK [lindex $row 0]]} {
      lappend register_arrivals [lindex $row 1]
    }
  }
  set register_arrivals [lsort -real $register_arrivals]
  set median [lindex $register_arrivals [expr {[llength $register_arrivals] / 2}]]
  foreach row $branch_sinks($root) {
    lassign $row pin arrival depth buffers chain leaf
    if {![string match *_CLK $pin]} {
      continue
    }
    set early [get_property [get_pins $pin] arrival_min_rise]
    set gate_delay 0.0
    if {$leaf ne ""} {
      set gate_delay [expr {[pin_arrival $leaf GCLK] - [pin_arrival $leaf CLK]}]
    }
    puts $out [join [list $pin [short_name $root] [short_name $leaf] $depth [format %.3f $arrival] \
                       [format %.3f $early] [format %.3f $median] [format %.3f [expr {$median - $arrival}]] \
                       [format %.3f $gate_delay]] "\t"]
  }
}
close $out
puts "clock_trace: tables in $::env(OUT) and $memory_file"
