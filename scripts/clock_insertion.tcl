# ===========================================================================
# clock_insertion.tcl  Clock insertion delay and skew per root-gate branch
# ===========================================================================

foreach name {DB LIBS SDC LIMITS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock_insertion: $name is not set"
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

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "estimated"
}

# clock buffers tell whether the tree is built
set clock_cells 0
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
      if {[get_property $pin clocks] ne ""} {
        incr clock_cells
        break
      }
    }
  }
}
set stage [expr {$clock_cells == 0 ? "pre-tree" : "with tree"}]
puts "clock_insertion: $stage ($clock_cells clock buffers), $parasitics parasitics"

# ---------------------------------------------------------------------------
# Root gate of each clock pin
# ---------------------------------------------------------------------------

# The branch of a pin is the clock gate nearest the root on its path, found
# by walking drivers back through buffers, inverters and multiplexers.
proc driver_of {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  foreach other [get_pins -quiet -of_objects $net -filter "direction == output"] {
    return $other
  }
  return ""
}

proc branch_of {pin clock} {
  set gate "ungated"
  set seen 0
  while {$seen < 64} {
    incr seen
    set driver [driver_of $pin]
    if {$driver eq ""} {
      break
    }
    set inst [get_cells -of_objects $driver]
    if {[get_property $inst ref_name] eq "sg13g2_slgcp_1"} {
      set gate [get_full_name $inst]
    }
    set next ""
    foreach input [get_pins -of_objects $inst -filter "direction == input"] {
      foreach arriving [get_property $input clocks] {
        if {[get_name $arriving] eq $clock} {
          set next $input
        }
      }
    }
    if {$next eq ""} {
      break
    }
    set pin $next
  }
  return $gate
}

# ---------------------------------------------------------------------------
# Insertion delay per clock and branch
# ---------------------------------------------------------------------------

array set limit $::env(LIMITS)
set faults 0
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  if {[get_property $clock is_generated]} {
    continue
  }
  array unset latest
  array unset earliest
  array unset count
  foreach pin [get_pins -hierarchical */*] {
    if {![get_property $pin is_register_clock] && ![string match *_CLK [get_name $pin]]} {
      continue
    }
    set on_clock 0
    foreach arriving [get_property $pin clocks] {
      if {[get_name $arriving] eq $clock_name} {
        set on_clock 1
      }
    }
    if {!$on_clock} {
      continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    set branch [branch_of $pin $clock_name]
    set keys [list "all" $branch]
    if {[get_property $pin is_register_clock] && ![string match *_CLK [get_name $pin]]} {
      lappend keys "registers"
    }
    foreach key $keys {
      if {![info exists count($key)]} {
        set count($key) 0
        set latest($key) $late
        set earliest($key) $early
      }
      incr count($key)
      set latest($key) [expr {max($latest($key), $late)}]
      set earliest($key) [expr {min($earliest($key), $early)}]
    }
  }
  if {![info exists count(all)]} {
    puts "CLOCK FAIL  $clock_name reaches no register clock pin"
    incr faults
    continue
  }
  puts ""
  puts [format "%-12s %6d pins  insertion %7.3f to %7.3f ns  skew %6.3f ns" $clock_name $count(all) \
          $earliest(all) $latest(all) [expr {$latest(all) - $earliest(all)}]]
  if {[info exists count(registers)]} {
    puts [format "  %-60s %5d  %7.3f to %7.3f ns  skew %6.3f" "registers alone (no memory pins)" $count(registers) \
            $earliest(registers) $latest(registers) [expr {$latest(registers) - $earliest(registers)}]]
  }
  foreach branch [lsort [array names count]] {
    if {$branch eq "all" || $branch eq "registers"} {
      continue
    }
    puts [format "  %-60s %5d  %7.3f to %7.3f ns  skew %6.3f" $branch $count($branch) \
            $earliest($branch) $latest($branch) [expr {$latest($branch) - $earliest($branch)}]]
  }
  if {[info exists limit($clock_name)]} {
    if {$latest(all) > $limit($clock_name)} {
      puts [format "CLOCK FAIL  %s insertion %.3f ns over the limit of %.3f ns (%s)" \
              $clock_name $latest(all) $limit($clock_name) $stage]
      incr faults
    } else {
      puts [format "%s insertion %.3f ns within the limit of %.3f ns (%s)" \
              $clock_name $latest(all) $limit($clock_name) $stage]
    }
  }
}

puts ""
if {$faults == 0} {
  puts "CLOCK PASS  slow corner, $stage, $parasitics parasitics"
} else {
  puts "CLOCK FAIL  $faults faults, slow corner, $stage, $parasitics parasitics"
}
