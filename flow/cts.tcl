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

set root_gates [place_root_gates cts]
detailed_placement
foreach gate $root_gates {
  [$block findInst [get_full_name $gate]] setPlacementStatus FIRM
}

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# The test clock gates of the link and SPI clock multiplexers are taken off
# the core clock while the tree is built. Left on, the tree builder counts
# the link clock's tree behind them as a branch of the core clock and delays
# every other branch by about 0.7 ns to its latency, in the functional mode
# too. After the tree each test gate is joined to the trunk net that brings
# its registers closest to the core clock's registers in scan shift.
set test_gates {}
foreach inst [$block getInsts] {
  if {[string match *_clock_mux.u_root_gate.u_icg [$inst getName]]} {
    set iterm [$inst findITerm CLK]
    $iterm disconnect
    lappend test_gates $inst
  }
}
if {[llength $test_gates] != 2} {
  error "cts: [llength $test_gates] test clock gates, two expected"
}

# Skew is bounded, or the tree builder spends it on data paths and the
# branches spread by 0.4 to 0.5 ns each. Gates and multiplexers are not
# copied, since a copy of a test clock multiplexer would miss its test input.
# The slew limit at register clock pins is 150 ps at the typical corner,
# which is about 0.24 ns at the slow corner that the tree is built at. A
# leaf cluster is at most 100 um across: a register of a lane placed 350 um
# from its cluster had 161 ps on extracted wires at the typical corner,
# where the estimate after the tree showed 85 ps.
clock_tree_synthesis -sink_clustering_size 8 -sink_clustering_max_diameter $leaf_cluster_diameter \
  -max_sink_slew 0.2 -max_skew $clock_max_skew -no_gate_clones \
  -buf_list $clock_buffers
detailed_placement

# ---------------------------------------------------------------------------
# Free-running buffers
# ---------------------------------------------------------------------------

# The buffers ahead of every clock gate run in every workload, idle
# included. A sg13g2_buf_16 among them draws about 0.02 mW at the typical
# corner, so each one there is taken down to sg13g2_buf_8, which still
# drives the trunk's loads. Gated branches keep the tree builder's sizes.
set free_nets [list [pad_core_net core_clk p2c] [pad_core_net lnk_in_clk p2c] [pad_core_net spi_sclk p2c]]
set downsized 0
while {[llength $free_nets] > 0} {
  set free_nets [lassign $free_nets net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      if {$master eq "sg13g2_buf_16"} {
        replace_cell [get_cells [$inst getName]] sg13g2_buf_8
        incr downsized
      }
      lappend free_nets [[$inst findITerm X] getNet]
    } elseif {[string match sg13g2_mux2_* $master] && [[$iterm getMTerm] getName] eq "A0"} {
      lappend free_nets [[$inst findITerm X] getNet]
    }
  }
}
puts "cts: $downsized free-running clock buffers taken down to sg13g2_buf_8"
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

# ---------------------------------------------------------------------------
# Test clock taps
# ---------------------------------------------------------------------------

# Each test gate first goes on the last trunk net ahead of the root gates,
# which gives the latency below it. It then moves to the trunk net with a
# cell within 300 um of the gate whose arrival brings the median of its registers nearest to the
# median of the core clock's registers, as long as that net has room for
# one more load under the fanout limit of eight.
# Manhattan distance from an instance to the nearest other cell on a net
proc net_reach {inst net} {
  lassign [$inst getLocation] x0 y0
  set best 1e12
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $inst} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set best [expr {min($best, abs($x - $x0) + abs($y - $y0))}]
  }
  return $best
}

proc median_of {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

proc register_median {net} {
  set arrivals {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match sg13g2_sdfrbp* $master] && $pin eq "CLK"} {
        lappend arrivals [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
      } elseif {[string match sg13g2_buf_* $master]} {
        lappend nets [[$inst findITerm X] getNet]
      } elseif {[string match sg13g2_slgcp* $master] && $pin eq "CLK"} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[string match sg13g2_mux2_* $master] && $pin ne "S"} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return [median_of $arrivals]
}

proc load_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
    }
  }
  return ""
}

set trunk_nets {}
set nets [list [pad_core_net core_clk p2c]]
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  lappend trunk_nets $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend nets [[$inst findITerm X] getNet]
    }
  }
}
set core_median [register_median [pad_core_net core_clk p2c]]

proc pin_arrival {inst pin} {
  return [get_property [get_pins "[$inst getName]/$pin"] arrival_max_rise]
}

# A test gate's weak output gets a buffer every 200 um of the way to its
# multiplexer; the wire carries a clock only in test mode.
foreach gate $test_gates {
  set mux [$block findInst [regsub {u_root_gate\.u_icg$} [$gate getName] u_mux]]
  lassign [$gate getLocation] x0 y0
  lassign [$mux getLocation] x1 y1
  set steps [expr {int((abs($x1 - $x0) + abs($y1 - $y0)) / [um 200.0])}]
  for {set step $steps} {$step >= 1} {incr step -1} {
    set fraction [expr {double($step) / ($steps + 1)}]
    set x [expr {[microns $x0] + ([microns $x1] - [microns $x0]) * $fraction}]
    set y [expr {[microns $y0] + ([microns $y1] - [microns $y0]) * $fraction}]
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects [get_pins "[$gate getName]/GCLK"]] \
      -location [list $x $y] -buffer_name test_clock
  }
  puts "cts: [$gate getName] drives its multiplexer through $steps buffers"
}

# The test gate stays off while the latency below its multiplexer is read,
# so that only the functional clock reaches the registers there.
foreach gate $test_gates {
  set clock_pin [$gate findITerm CLK]
  set mux [$block findInst [regsub {u_root_gate\.u_icg$} [$gate getName] u_mux]]
  set mux_net [[$mux findITerm X] getNet]
  set below_mux [expr {[register_median $mux_net] - [pin_arrival $mux X]}]

  $clock_pin connect [lindex $trunk_nets end]
  set offset [expr {[pin_arrival $mux X] - [pin_arrival $gate CLK] + $below_mux}]
  $clock_pin disconnect

  set best ""
  set best_error 1e9
  foreach net $trunk_nets {
    set driver [[$net getFirstOutput] getInst]
    if {[llength [$net getITerms]] > 8 || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      continue
    }
    if {[net_reach $gate $net] > [um 300]} {
      continue
    }
    set error [expr {abs([load_arrival $net] + $offset - $core_median)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  if {$best eq ""} {
    error "cts: no trunk net for [$gate getName]"
  }
  $clock_pin connect $best
  puts [format "cts: %s on %s, registers %.3f ns against %.3f ns of the core clock" \
    [$gate getName] [$best getName] [expr {[pin_arrival $mux X] + $below_mux}] $core_median]
}

# ---------------------------------------------------------------------------
# Memory clocks ahead of their registers
# ---------------------------------------------------------------------------

# A memory port gate sits at the depth of the leaf gates, and the macro pins
# then clock after the registers that write them, which costs hold cells on
# every data and address pin (0.35 ns hold at the fast corner) and setup on
# the read data. Each port gate's clock input is moved up its branch, one
# clock net at a time, until the port's inputs meet hold at the fast corner
# by the set goal without hold cells. The climb ends at a net with the full
# fanout of eight, at a net with no cell within the set reach of the port
# gate, and after the set number of levels, since
# each level moves the macro about 0.2 ns ahead of its registers and widens
# the spread of the tree.
proc clock_driver {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  return [$driver getInst]
}

proc is_clock_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc is_clock_gate {inst} {
  return [string match sg13g2_slgcp* [[$inst getMaster] getName]]
}

proc pin_late {name} {
  return [get_property [get_pins $name] arrival_max_rise]
}

proc port_setup {inputs gate_name} {
  set ends [find_timing_paths -path_delay max -to [concat $inputs [get_pins $gate_name/GATE]] \
    -scene func_slow -group_path_count 1]
  if {[llength $ends] == 0} {
    return 1e9
  }
  return [get_property [lindex $ends 0] slack]
}

proc port_hold {inputs} {
  set ends [find_timing_paths -path_delay min -to $inputs -scene func_fast -group_path_count 1]
  if {[llength $ends] == 0} {
    return 1e9
  }
  return [get_property [lindex $ends 0] slack]
}

set port_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni [list $counter_macro $list_macro]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![string match {[AB]_CLK} [[$iterm getMTerm] getName]]} {
      continue
    }
    set driver [clock_driver [$iterm getNet]]
    while {$driver ne "" && [is_clock_buffer $driver]} {
      set driver [clock_driver [[$driver findITerm A] getNet]]
    }
    if {$driver eq "" || ![is_clock_gate $driver]} {
      error "cts: no port gate drives [$inst getName]/[[$iterm getMTerm] getName]"
    }
    lappend port_gates [list [$driver getName] "[$inst getName]/[[$iterm getMTerm] getName]"]
  }
}

if {![info exists memory_climb_skip]} {
  set memory_climb_skip 0
}
if {![info exists memory_setup_floor]} {
  set memory_setup_floor 0.0
}
set moved 0
foreach entry [lsort -unique -index 0 $port_gates] {
  lassign $entry gate_name macro_pin
  set gate [$block findInst $gate_name]
  set clock_pin [$gate findITerm CLK]

  # hold at the port's inputs, fast corner, before any hold repair
  lassign [split $macro_pin /] macro_name clock_name
  set port [string index $clock_name 0]
  set inputs [get_pins -quiet "$macro_name/${port}_*" -filter "direction == input"]

  set level 0
  if {!$memory_climb_skip} {
    while {[port_hold $inputs] < $memory_hold_goal && $level < $memory_climb_max} {
      set driver [clock_driver [$clock_pin getNet]]
      if {$driver eq "" || ![is_clock_buffer $driver]} {
        break
      }
      set upper [[$driver findITerm A] getNet]
      if {[llength [$upper getITerms]] > 8 || [net_reach $gate $upper] > [um $memory_climb_reach]} {
        break
      }
      $clock_pin disconnect
      $clock_pin connect $upper
      incr level
      incr moved
    }
  } else {
    # A full net, or one whose cells are all out of reach, is passed over
    # and the climb goes on above it, within the same number of levels.
    set net [$clock_pin getNet]
    set walked 0
    while {[port_hold $inputs] < $memory_hold_goal && $walked < $memory_climb_max} {
      set driver [clock_driver $net]
      if {$driver eq "" || ![is_clock_buffer $driver]} {
        break
      }
      set net [[$driver findITerm A] getNet]
      incr walked
      if {[llength [$net getITerms]] > 8 || [net_reach $gate $net] > [um $memory_climb_reach]} {
        continue
      }
      set previous [$clock_pin getNet]
      $clock_pin disconnect
      $clock_pin connect $net

      # Each level also takes setup from the port's inputs and its gate's
      # enable at the slow corner; a move that leaves them under the floor
      # before repair is taken back.
      set setup [port_setup $inputs $gate_name]
      if {$setup < $memory_setup_floor} {
        $clock_pin disconnect
        $clock_pin connect $previous
        puts [format "cts: %s: move %d up taken back, setup %.3f ns" $gate_name $walked $setup]
        break
      }
      set level $walked
      incr moved
    }
  }
  if {$memory_climb_skip} {
    puts [format "cts: %-48s %d up, hold %.3f ns at port %s, fast corner, setup %.3f ns with the gate, slow corner" \
      $gate_name $level [port_hold $inputs] $port [port_setup $inputs $gate_name]]
  } else {
    puts [format "cts: %-48s %d up, hold %.3f ns at port %s, fast corner" \
      $gate_name $level [port_hold $inputs] $port]
  }
}
puts "cts: $moved memory clock taps moved up"

# buffers left without loads
proc remove_unloaded_buffers {pattern} {
  set total 0
  set removed 1
  while {$removed > 0} {
    set removed 0
    foreach inst [[ord::get_db_block] getInsts] {
      set master [[$inst getMaster] getName]
      if {![regexp {^sg13g2_(buf|inv|dlygate)} $master] || ![string match $pattern [$inst getName]]} {
        continue
      }
      set net [[$inst findITerm [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]] getNet]
      if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
          odb::dbNet_destroy $net
        }
        incr removed
      }
    }
    incr total $removed
  }
  return $total
}
puts "cts: [remove_unloaded_buffers clkbuf*] clock buffers without loads removed"

# ---------------------------------------------------------------------------
# Trunk delay behind the gates
# ---------------------------------------------------------------------------

# The tree builder balances each gated tree against the lanes' by delaying
# its gate's clock in the trunk, so a chain of up to ten buffers at the core
# centre runs in every cycle, idle included. Where the level asks for it,
# each gate on a trunk, test gates included, takes its clock from the
# earliest trunk net with room and gets its delay back from delay cells
# behind its output, which switch only while it is open. A free-running
# branch, or a register on the trunk, gets its delay from delay cells ahead
# of it, or, where the level sets free_branch_delay to 0, keeps the early
# clock and leaves its paths to the hold repair, since every cell ahead of
# it runs in idle; a branch with a register that the level names in
# free_branch_kept still gets its delay. The trunk's buffers are then sized to their new loads, and every
# moved load gets the clock at its first pin that the tree builder gave it,
# plus one common shift, so the balance between the trees stays.
proc trunk_walk {pad_net} {
  set nets {}
  set pending [list $pad_net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && ([is_clock_buffer $inst] \
            || ([string match sg13g2_mux2_* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A0"))} {
        lappend pending [[$inst findITerm X] getNet]
      }
    }
  }
  return $nets
}

# gates at or below a net, through buffers and the test clock multiplexers
proc gates_below {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_clock_gate $inst]} {
      incr count
    } elseif {[is_clock_buffer $inst] || ([string match sg13g2_mux2_* [[$inst getMaster] getName]] \
                                             && [[$iterm getMTerm] getName] eq "A0")} {
      incr count [gates_below [[$inst findITerm X] getNet]]
    }
  }
  return $count
}

proc first_load {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  error "cts: net [$net getName] has no load"
}

proc net_inputs {net} {
  set inputs {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc pin_late_of {name} {
  return [get_property [get_pins $name] arrival_max_rise]
}

# A delay cell between a driver and a group of loads on one net, which then
# share a net of their own.
proc delay_ahead {load_iterms cell name} {
  set block [ord::get_db_block]
  set net [[lindex $load_iterms 0] getNet]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set out [odb::dbNet_create $block "${name}_net"]
  lassign [[[lindex $load_iterms 0] getInst] getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach iterm $load_iterms {
    $iterm disconnect
    $iterm connect $out
  }
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $out
  return $inst
}

# takes back a delay cell: its loads go to its input net
proc take_out {inst} {
  set in  [[$inst findITerm A] getNet]
  set out [[$inst findITerm X] getNet]
  foreach iterm [$out getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $in
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out
}

proc add_delay_cell {kind object cell name} {
  if {$kind eq "gate"} {
    lassign [$object getLocation] x y
    insert_buffer -buffer_cell $cell -net [get_nets -of_objects [get_pins "[$object getName]/GCLK"]] \
      -location [list [microns $x] [microns $y]] -buffer_name $name
    return [[lindex [net_inputs [[$object findITerm GCLK] getNet]] 0] getInst]
  }
  return [delay_ahead $object $cell $name]
}

# Adds delay cells behind a gate, or ahead of a group of loads, until the
# clock at the reference pin is within the tolerance of its aim. Each step
# takes the cell that ends nearest the aim without passing it by more than
# half the tolerance, down to the smallest buffer; where every cell passes it,
# the one that ends nearest on either side is taken and the steps end.
# Returns the cells added and the error left (aim less clock).
set delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2 sg13g2_buf_1}
proc restore_delay {kind object reference aim tag} {
  set added 0
  set cells {}
  estimate_parasitics -placement
  set error [expr {$aim - [pin_late_of $reference]}]
  while {abs($error) > $::gate_delay_tolerance && $error > 0} {
    set short ""
    set short_error 1e9
    set near ""
    set near_error $error
    foreach cell $::delay_cells {
      set inst [add_delay_cell $kind $object $cell "${tag}_delay_$added"]
      estimate_parasitics -placement
      set trial [expr {$aim - [pin_late_of $reference]}]
      take_out $inst
      if {$trial >= -$::gate_delay_tolerance / 2.0 && $trial < $short_error} {
        set short $cell
        set short_error $trial
      }
      if {abs($trial) < abs($near_error) - 0.005} {
        set near $cell
        set near_error $trial
      }
    }
    set last 0
    if {$short ne "" && $short_error < $error - 0.005} {
      set best $short
    } elseif {$near ne ""} {
      set best $near
      set last 1
    } else {
      break
    }
    lappend cells [add_delay_cell $kind $object $best "${tag}_delay_$added"]
    incr added
    estimate_parasitics -placement
    set error [expr {$aim - [pin_late_of $reference]}]
    if {$last} {
      break
    }
  }

  # Where the steps end outside half the tolerance, one of the added cells
  # takes the size, of the delay cells and buffers, that ends nearest.
  if {abs($error) > $::gate_delay_tolerance / 2.0} {
    set best ""
    set best_error $error
    foreach inst $cells {
      set master [[$inst getMaster] getName]
      foreach size [concat $::delay_cells sg13g2_buf_4 sg13g2_buf_8] {
        if {$size eq $master} {
          continue
        }
        replace_cell [get_cells [$inst getName]] $size
        estimate_parasitics -placement
        set trial [expr {$aim - [pin_late_of $reference]}]
        if {abs($trial) < abs($best_error)} {
          set best [list $inst $size]
          set best_error $trial
        }
      }
      replace_cell [get_cells [$inst getName]] $master
    }
    if {$best ne ""} {
      lassign $best inst size
      replace_cell [get_cells [$inst getName]] $size
    }
    estimate_parasitics -placement
    set error [expr {$aim - [pin_late_of $reference]}]
  }
  return [list $added $error]
}

# The smallest buffer whose output slew stays within the limit at every load.
proc size_to_load {inst limit} {
  set load_pins [lmap iterm [net_inputs [[$inst findITerm X] getNet]] {
    expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}}]
  foreach size {2 4 8 16} {
    replace_cell [get_cells [$inst getName]] sg13g2_buf_$size
    estimate_parasitics -placement
    set slew 0.0
    foreach pin $load_pins {
      set slew [expr {max($slew, [get_property [get_pins $pin] slew_max])}]
    }
    if {$slew <= $limit} {
      return $size
    }
  }
  # A buffer whose wire alone takes the slew past the aim keeps the largest
  # size; the sign-off's slew limits still judge it.
  puts [format "cts: %s keeps sg13g2_buf_16, %.3f ns at its loads against the aim of %.3f ns" [$inst getName] $slew $limit]
  return 16
}

# Whether a branch, or a group of trunk registers, clocks a register that
# the level keeps on the tree builder's clock (free_branch_kept), such as a
# port register that is held to the port skew with its neighbours.
proc holds_kept_register {iterms} {
  if {![info exists ::free_branch_kept]} {
    return 0
  }
  set pending {}
  set registers {}
  foreach iterm $iterms {
    set inst [$iterm getInst]
    if {[is_clock_buffer $inst]} {
      lappend pending [[$inst findITerm X] getNet]
    } else {
      lappend registers [$inst getName]
    }
  }
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [net_inputs $net] {
      set inst [$iterm getInst]
      if {[is_clock_buffer $inst]} {
        lappend pending [[$inst findITerm X] getNet]
      } else {
        lappend registers [$inst getName]
      }
    }
  }
  foreach name $registers {
    foreach pattern $::free_branch_kept {
      if {[string match $pattern $name]} {
        return 1
      }
    }
  }
  return 0
}

# Manhattan distance from an instance to the driver of a net
proc driver_reach {inst net} {
  lassign [$inst getLocation] x0 y0
  lassign [[[$net getFirstOutput] getInst] getLocation] x y
  return [expr {abs($x - $x0) + abs($y - $y0)}]
}

if {[info exists gate_side_delay] && $gate_side_delay} {
  if {![info exists free_branch_delay]} {
    set free_branch_delay 1
  }
  foreach clock_port {core_clk lnk_in_clk} {
    set pad_net [pad_core_net $clock_port p2c]
    set trunk [trunk_walk $pad_net]

    # Loads of the trunk that move: every gate, the top buffer of every
    # branch without a gate below it, and every register on a net that also
    # reaches gates. The aim is the clock at the first pin behind each.
    estimate_parasitics -placement
    set movers {}
    set trunk_registers [dict create]
    foreach net $trunk {
      set reaches_gates [expr {[gates_below $net] > 0}]
      foreach iterm [net_inputs $net] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[is_clock_gate $inst] && $pin eq "CLK"} {
          set reference [first_load [[$inst findITerm GCLK] getNet]]
          lappend movers [list gate $inst $iterm $reference [pin_late_of $reference]]
        } elseif {[is_clock_buffer $inst] && $reaches_gates && [gates_below [[$inst findITerm X] getNet]] == 0} {
          set reference "[$inst getName]/A"
          lappend movers [list branch $inst $iterm $reference [pin_late_of $reference]]
        } elseif {$reaches_gates && ![is_clock_buffer $inst] && ![string match sg13g2_mux2_* [[$inst getMaster] getName]]} {
          dict lappend trunk_registers [$net getName] $iterm
        }
      }
    }

    # Registers on one trunk net, such as a synchronizer's two stages, move
    # as one group behind one chain of delay cells.
    dict for {name iterms} $trunk_registers {
      set first [lindex $iterms 0]
      set reference "[[$first getInst] getName]/[[$first getMTerm] getName]"
      lappend movers [list registers [$first getInst] $iterms $reference [pin_late_of $reference]]
    }

    # Taps: trunk nets from the earliest gate's on, earliest first. Each
    # mover goes to the earliest one within reach that keeps under eight
    # loads and comes earlier than its own.
    set earliest 1e9
    foreach mover $movers {
      lassign $mover kind inst iterm
      if {$kind eq "gate"} {
        set earliest [expr {min($earliest, [load_arrival [$iterm getNet]])}]
      }
    }
    set taps {}
    foreach net $trunk {
      if {[gates_below $net] > 0 && [load_arrival $net] >= $earliest - $gate_delay_tolerance} {
        lappend taps [list [load_arrival $net] $net]
      }
    }
    set taps [lsort -real -index 0 $taps]

    set moved {}
    foreach mover [lsort -real -index 4 $movers] {
      lassign $mover kind inst iterms reference aim
      set current [[lindex $iterms 0] getNet]
      set own [load_arrival $current]
      foreach entry $taps {
        lassign $entry arrival net
        if {$arrival >= $own - $gate_delay_tolerance} {
          break
        }
        if {[llength [net_inputs $net]] + [llength $iterms] < 8 && [driver_reach $inst $net] <= [um $gate_tap_reach]} {
          foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $net
          }
          lappend moved $mover
          break
        }
      }
    }
    set removed [remove_unloaded_buffers clkbuf*]

    # the trunk's buffers sized to their loads
    set sizes [dict create]
    foreach net [trunk_walk $pad_net] {
      set driver [clock_driver $net]
      if {$driver ne "" && [is_clock_buffer $driver]} {
        dict incr sizes sg13g2_buf_[size_to_load $driver $free_buffer_slew]
      }
    }

    # one shift for every moved load, the latest one's
    estimate_parasitics -placement
    set shift 0.0
    foreach mover $moved {
      lassign $mover kind inst iterms reference aim
      if {$kind eq "gate" || $free_branch_delay || [holds_kept_register $iterms]} {
        set shift [expr {max($shift, [pin_late_of $reference] - $aim)}]
      }
    }
    set misses 0
    foreach mover $moved {
      lassign $mover kind inst iterms reference aim
      set tag [regsub -all {[^A-Za-z0-9]+} [regsub {\.u_icg$} [$inst getName] ""] _]
      set target [expr {$aim + $shift}]
      if {$kind ne "gate" && !$free_branch_delay && ![holds_kept_register $iterms]} {
        puts [format "cts: %-48s %s, no delay cells, clock %.3f ns, %.3f ns ahead of the tree builder's" \
          [$inst getName] $kind [pin_late_of $reference] [expr {$target - [pin_late_of $reference]}]]
        continue
      }
      if {$kind eq "gate"} {
        lassign [restore_delay gate $inst $reference $target $tag] added error
      } else {
        lassign [restore_delay ahead $iterms $reference $target $tag] added error
      }
      set verdict ""
      if {abs($error) > $gate_delay_tolerance} {
        set verdict ", outside the tolerance"
        incr misses
      }
      puts [format "cts: %-48s %s, %d delay cells, clock %.3f ns against %.3f ns (%+.3f)%s" \
        [$inst getName] $kind $added [expr {$target - $error}] $target [expr {-$error}] $verdict]
    }
    puts [format "cts: %s: %d of %d trunk loads moved, %d trunk buffers removed, shift %.3f ns, trunk buffers %s" \
      $clock_port [llength $moved] [llength $movers] $removed $shift $sizes]
    if {$misses > 0} {
      error "cts: $clock_port: $misses moved loads end outside the tolerance of $gate_delay_tolerance ns"
    }
  }
}

# ---------------------------------------------------------------------------
# Scan chains in clock-tree order
# ---------------------------------------------------------------------------

# Each chain keeps its flops and is stitched again in the order in which a
# walk of the built tree meets them, so that neighbours in a chain share a
# leaf buffer, or a branch at the least. The walk starts at the core clock
# pad and passes the test clock gates, as scan shift does. Children are
# taken west to east, then south to north.
proc clock_children {net} {
  set children {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    lappend children [list $x $y $iterm]
  }
  return [lsort -integer -index 0 [lsort -integer -index 1 $children]]
}
set walk_order [dict create]
set index 0
set stack [list [pad_core_net core_clk p2c]]
while {[llength $stack] > 0} {
  set net [lindex $stack end]
  set stack [lrange $stack 0 end-1]
  set next {}
  foreach child [clock_children $net] {
    set iterm [lindex $child 2]
    set inst  [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match sg13g2_sdfrbp* $master] && $pin eq "CLK"} {
      dict set walk_order [$inst getName] [incr index]
    } elseif {[is_clock_buffer $inst] || [string match sg13g2_dlygate* $master] \
                || ([is_clock_gate $inst] && $pin eq "CLK") || ([string match sg13g2_mux2_* $master] && $pin ne "S")} {
      set out [expr {[is_clock_gate $inst] ? "GCLK" : "X"}]
      lappend next [[$inst findITerm $out] getNet]
    }
  }
  # depth first, the westernmost child next
  set stack [concat $stack [lreverse $next]]
}

# The next flop of a chain, or "tail", seen through the buffers and
# inverter pairs that the placement's repair put on the scan wires.
proc scan_successor {net tail_net} {
  set nets [list [list $net 0]]
  set seen {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets entry]
    lassign $entry net inverted
    if {$net eq $tail_net && !$inverted} {
      return tail
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCD" && !$inverted} {
        return $inst
      }
      if {[$inst getName] in $seen} {
        continue
      }
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        lappend seen [$inst getName]
        lappend nets [list [[$inst findITerm X] getNet] $inverted]
      } elseif {[string match sg13g2_inv_* $master]} {
        lappend seen [$inst getName]
        lappend nets [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
      }
    }
  }
  return ""
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set head_net [pad_core_net "scan_in\[$chain\]" p2c]
  set out_net  [pad_core_net "scan_out\[$chain\]" c2p]
  set tail_pin [[[$out_net getFirstOutput] getInst] findITerm B]
  set members {}
  set net $head_net
  set tail_net [$tail_pin getNet]
  while {1} {
    set found [scan_successor $net $tail_net]
    if {$found eq "tail"} {
      break
    }
    if {$found eq ""} {
      foreach iterm [$net getITerms] {
        puts "cts: [$net getName] [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]"
      }
      error "cts: chain $chain breaks after [llength $members] flops"
    }
    if {![dict exists $walk_order [$found getName]]} {
      set net [[$found findITerm CLK] getNet]
      for {set k 0} {$k < 20 && $net ne "NULL"} {incr k} {
        set d [$net getFirstOutput]
        if {$d eq "NULL"} { puts "cts: up [$net getName] has no driver"; break }
        puts "cts: up [$net getName] <- [[$d getInst] getName] [[[$d getInst] getMaster] getName]"
        set i [$d getInst]
        set nin ""
        foreach it [$i getITerms] { if {[$it isInputSignal] && [$it getNet] ne "NULL" && [[$it getMTerm] getName] in {A A1 CLK}} { set nin [$it getNet] } }
        if {$nin eq ""} break
        set net $nin
      }
      error "cts: [$found getName] of chain $chain is not reached from the core clock pad"
    }
    lappend members [list [dict get $walk_order [$found getName]] $found]
    set net [[$found findITerm Q] getNet]
  }
  set order [lmap entry [lsort -integer -index 0 $members] {lindex $entry 1}]
  set order [stitch_chain $order $head_net $tail_pin]
  puts "cts: chain $chain stitched again in tree order, [llength $order] flops"
}
puts "cts: [remove_unloaded_buffers *] buffers and inverters left on old scan wires removed"

# ---------------------------------------------------------------------------
# Input padding at the pads
# ---------------------------------------------------------------------------

# In scan shift every input is timed against the core clock with a minimum
# delay of 0 ns, so each input needs about the shift-mode clock latency of
# its registers in hold padding (1.3 ns at the fast corner on the link).
# Left to the repair, that padding is built again ahead of every register
# that the input reaches. It is put once behind the pad instead, as a chain
# of delay cells, until the worst hold slack through the pad meets the set
# goal; the repair then pads the rest. Clock and reset inputs are left as
# they are. The scan inputs are padded after the chains are stitched again,
# which moves their first flops.
set padded 0
foreach port [$block getBTerms] {
  set matched 0
  foreach pattern $padded_inputs {
    if {[string match $pattern [$port getName]]} {
      set matched 1
    }
  }
  if {!$matched} {
    continue
  }
  set inst ""
  foreach iterm [[$port getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_IOPadIn"} {
      set inst [$iterm getInst]
    }
  }
  if {$inst eq ""} {
    error "cts: no input pad on [$port getName]"
  }
  set pin [get_pins "[$inst getName]/p2c"]
  set cells 0
  while {[get_property $pin slack_min] < $input_hold_goal && $cells < 12} {
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_nets -of_objects $pin] -buffer_name hold_input
    incr cells
  }
  if {$cells > 0} {
    puts [format "cts: %-32s %2d delay cells, hold %.3f ns" [$inst getName] $cells [get_property $pin slack_min]]
    incr padded $cells
  }
}
puts "cts: $padded delay cells behind the input pads"


set report_dir $results/reports
file mkdir $report_dir
report_clock_latency > $report_dir/4_cts_latency.rpt
report_clock_skew > $report_dir/4_cts_skew.rpt

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------

# Hold is brought to a small margin on these estimates only. The ECO stage
# pads to its margin on extracted wires and trims what is padded beyond it.
repair_design
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.05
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
