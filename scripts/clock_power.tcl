# ===========================================================================
# clock_power.tcl  Clock power of every tree node over a VCD window
# ===========================================================================

foreach name {DB LIBS SDC VCD SCOPE BEGIN END OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock_power: $name is not set"
  }
}

# ---------------------------------------------------------------------------
# Design, constraints, parasitics and activity
# ---------------------------------------------------------------------------

read_db $::env(DB)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics estimated
}
read_vcd -scope $::env(SCOPE) -begin_time $::env(BEGIN) -end_time $::env(END) $::env(VCD)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set scene [sta::cmd_scene]

# ---------------------------------------------------------------------------
# Tree walk
# ---------------------------------------------------------------------------

# A node passes the clock on: the input pad, buffers, inverters, delay
# cells, clock gates and the test clock multiplexers. Registers, macros and
# output pads end a branch.
proc cell_kind {master} {
  switch -glob $master {
    sg13g2_IOPadIn  { return pad }
    sg13g2_slgcp*   { return gate }
    sg13g2_lgcp*    { return gate }
    sg13g2_buf_*    { return buffer }
    sg13g2_inv_*    { return buffer }
    sg13g2_dlygate* { return buffer }
    sg13g2_mux2_*   { return mux }
    sg13g2_IOPad*   { return out_pad }
    RM_*            { return macro }
    default         { return register }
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

# routed length of a net from its wire, else its bounding box
proc net_length {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    return [expr {double([$wire getLength]) / $::dbu}]
  }
  set box [$net getTermBBox]
  return [expr {double([$box dx] + [$box dy]) / $::dbu}]
}

# node(name) = {clock kind master parent depth}; children(name) = names
array set node {}
array set children {}
array set sink_of {}
set order {}
# The link and SPI clocks are walked first, so that in the functional mode
# the test clock multiplexers belong to them.
foreach clock_port {lnk_in_clk spi_sclk core_clk} {
  set pad_net [[$block findBTerm $clock_port] getNet]
  set pad_inst ""
  foreach iterm [$pad_net getITerms] {
    if {[cell_kind [[[$iterm getInst] getMaster] getName]] eq "pad"} {
      set pad_inst [$iterm getInst]
    }
  }
  if {$pad_inst eq ""} {
    error "clock_power: no input pad on $clock_port"
  }
  set pending [list [list $pad_inst "" 0]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending item]
    lassign $item inst parent depth
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    set kind   [cell_kind $master]
    set node($name) [list $clock_port $kind $master $parent $depth]
    set children($name) {}
    lappend order $name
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
      if {($child_kind eq "gate" && $mterm ne "CLK") || ($child_kind eq "mux" && $mterm eq "S")} {
        continue
      }
      if {$child_kind in {register macro out_pad}} {
        lappend sink_of($name) [list [$child getName] $child_kind $mterm]
        continue
      }
      if {[info exists node([$child getName])]} {
        continue
      }
      lappend children($name) [$child getName]
      lappend pending [list $child $name [expr {$depth + 1}]]
    }
  }
}

# ---------------------------------------------------------------------------
# Parts of the tree
# ---------------------------------------------------------------------------

# gates and sink kinds below each node, children first
array set gates_below {}
array set sinks_below {}
foreach name [lreverse $order] {
  set gates 0
  set kinds {}
  foreach child $children($name) {
    incr gates $gates_below($child)
    if {[lindex $node($child) 1] eq "gate"} {
      incr gates
    }
    set kinds [lsort -unique [concat $kinds $sinks_below($child)]]
  }
  if {[info exists sink_of($name)]} {
    foreach sink $sink_of($name) {
      set kinds [lsort -unique [concat $kinds [list [lindex $sink 1]]]]
    }
  }
  set gates_below($name) $gates
  set sinks_below($name) $kinds
}

# Above every gate: the trunk where a gate lies below, the free registers'
# branches where registers alone do, the output clock where the output pad
# alone does. Below a root gate: its tree, and below a leaf gate the leaf.
proc part_of {name} {
  set chain {}
  set walk $name
  while {$walk ne ""} {
    set chain [linsert $chain 0 $walk]
    set walk [lindex $::node($walk) 3]
  }
  set root ""
  set leaf ""
  foreach step $chain {
    if {[lindex $::node($step) 1] ne "gate"} {
      continue
    }
    if {$root eq ""} {
      set root $step
    } else {
      set leaf $step
    }
  }
  if {$::sinks_below($name) eq "out_pad"} {
    return [list output_clock ""]
  }
  if {$root eq ""} {
    if {$::gates_below($name) > 0} {
      return [list trunk ""]
    }
    return [list free ""]
  }
  if {$leaf ne ""} {
    return [list leaf $root]
  }
  if {$name eq $root} {
    return [list root_gate $root]
  }
  return [list root_tree $root]
}

# ---------------------------------------------------------------------------
# Power of each node and of the registers it clocks
# ---------------------------------------------------------------------------

set fF 1e15
set out [open $::env(OUT) w]
puts $out "# window $::env(BEGIN) $::env(END) of $::env(VCD), $parasitics parasitics"
puts $out [join {clock part root instance master kind x_um y_um depth fanout wire_um wire_ff pin_ff
                 internal_mw switching_mw wire_mw pin_mw} "\t"]
set rows 0
foreach name $order {
  lassign $node($name) clock kind master parent depth
  lassign [part_of $name] part root
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set net [[output_iterm $inst] getNet]
  set sta_net [sta::find_net [$net getName]]
  set wire_cap [$sta_net wire_capacitance $scene max]
  set pin_cap  [$sta_net pin_capacitance $scene max]
  lassign [sta::instance_power [sta::find_instance $name] $scene] internal switching leakage
  set share [expr {($wire_cap + $pin_cap) > 0 ? $wire_cap / ($wire_cap + $pin_cap) : 0.0}]
  set fanout [expr {[llength $children($name)] + ([info exists sink_of($name)] ? [llength $sink_of($name)] : 0)}]
  puts $out [join [list $clock $part $root $name $master $kind \
                     [format %.1f [expr {double($x) / $dbu}]] [format %.1f [expr {double($y) / $dbu}]] \
                     $depth $fanout [format %.1f [net_length $net]] \
                     [format %.2f [expr {$wire_cap * $fF}]] [format %.2f [expr {$pin_cap * $fF}]] \
                     [format %.6f [expr {$internal * 1e3}]] [format %.6f [expr {$switching * 1e3}]] \
                     [format %.6f [expr {$switching * $share * 1e3}]] \
                     [format %.6f [expr {$switching * (1.0 - $share) * 1e3}]]] "\t"]
  incr rows

  # sinks: a register's whole internal power, its clock pin's included
  if {![info exists sink_of($name)]} {
    continue
  }
  foreach sink $sink_of($name) {
    lassign $sink sink_name sink_kind mterm
    set sink_inst [$block findInst $sink_name]
    lassign [$sink_inst getLocation] x y
    set internal 0.0
    set switching 0.0
    if {$sink_kind eq "register"} {
      lassign [sta::instance_power [sta::find_instance $sink_name] $scene] internal switching leakage
    }
    puts $out [join [list $clock $part $root $sink_name [[$sink_inst getMaster] getName] $sink_kind \
                       [format %.1f [expr {double($x) / $dbu}]] [format %.1f [expr {double($y) / $dbu}]] \
                       [expr {$depth + 1}] 0 0 0 0 \
                       [format %.6f [expr {$internal * 1e3}]] [format %.6f [expr {$switching * 1e3}]] 0 0] "\t"]
    incr rows
  }
}
close $out
puts "clock_power: [llength $order] tree nodes, $rows rows"
