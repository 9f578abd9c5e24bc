# ===========================================================================
# power_instances.tcl  Power of every instance over a VCD window
# ===========================================================================

foreach name {DB LIBS PAD_LIB SDC VCD SCOPE BEGIN END OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "power_instances: $name is not set"
  }
}
if {[lsearch -exact $::env(LIBS) $::env(PAD_LIB)] < 0} {
  error "power_instances: PAD_LIB $::env(PAD_LIB) is not one of LIBS"
}
set supply ""
if {[info exists ::env(SUPPLY)]} {
  set supply $::env(SUPPLY)
}

# ---------------------------------------------------------------------------
# Pad library kept to one supply
# ---------------------------------------------------------------------------

# Writes a copy of a Liberty file in which only the power booked to one
# supply pin remains: internal and leakage groups of the other pins are
# dropped, and the other supplies are set to 0 V, so that switching on pins
# powered by them counts nothing.
proc supply_copy {source target keep} {
  set file [open $source]
  set text [read $file]
  close $file

  set kept ""
  set start 0
  set dropped 0
  while {[regexp -indices -start $start {(internal_power|leakage_power)\s*\(\s*\)\s*\{} $text group]} {
    set open [lindex $group 1]
    set depth 1
    set position $open
    while {$depth > 0} {
      incr position
      if {$position >= [string length $text]} {
        error "power_instances: unbalanced group in $source"
      }
      switch -- [string index $text $position] {
        "\{" { incr depth }
        "\}" { incr depth -1 }
      }
    }
    set body [string range $text [lindex $group 0] $position]
    append kept [string range $text $start [expr {[lindex $group 0] - 1}]]
    if {[regexp {related_pg_pin\s*:\s*"?(\w+)"?} $body -> pin] && $pin ne $keep} {
      incr dropped
    } else {
      append kept $body
    }
    set start [expr {$position + 1}]
  }
  append kept [string range $text $start end]

  set found 0
  set result ""
  foreach line [split $kept "\n"] {
    if {[regexp {^(\s*voltage_map\s*\(\s*)(\w+)(\s*,\s*)([0-9.eE+-]+)(\s*\).*)$} $line -> head name comma volts tail]} {
      if {$name eq $keep} {
        set found 1
      } else {
        set line "$head$name${comma}0$tail"
      }
    }
    lappend result $line
  }
  if {!$found || $dropped == 0} {
    error "power_instances: $source has no supply $keep or no group of another supply"
  }
  set file [open $target w]
  puts -nonewline $file [join $result "\n"]
  close $file
  return $dropped
}

# ---------------------------------------------------------------------------
# Design, constraints and parasitics
# ---------------------------------------------------------------------------

read_db $::env(DB)
set pad_lib $::env(PAD_LIB)
foreach lib $::env(LIBS) {
  if {$supply ne "" && $lib eq $::env(PAD_LIB)} {
    set pad_lib "$::env(OUT).$supply.lib"
    set dropped [supply_copy $lib $pad_lib $supply]
    puts "power_instances: $dropped groups of other supplies left out of [file tail $lib]"
    set lib $pad_lib
  }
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

# ---------------------------------------------------------------------------
# Activity
# ---------------------------------------------------------------------------

read_vcd -scope $::env(SCOPE) -begin_time $::env(BEGIN) -end_time $::env(END) $::env(VCD)

# ---------------------------------------------------------------------------
# Instances
# ---------------------------------------------------------------------------

set scene [sta::cmd_scene]
set out [open $::env(OUT) w]
puts $out "# parasitics $parasitics"
puts $out "# supply [expr {$supply eq "" ? "all" : $supply}]"
puts $out "# libraries [join [lmap lib $::env(LIBS) {file tail $lib}] { }]"
puts $out "instance\tmaster\tkind\tinternal\tswitching\tleakage\ttotal"
set counts [dict create]
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]

  # bond pads, fillers and corners have no Liberty view and count nothing
  set lib_cell [get_lib_cells -quiet -of_objects $inst]
  if {$lib_cell eq ""} {
    set kind none
  } elseif {[get_property $lib_cell filename] eq $pad_lib} {
    set kind pad
  } elseif {[get_property $lib_cell is_memory]} {
    set kind macro
  } elseif {[get_property $lib_cell is_clock_gate]} {
    set kind gate
  } else {
    set kind logic
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
      if {[get_property $pin clocks] ne ""} {
        set kind clock
      }
    }
    if {$kind eq "logic" && [get_property $lib_cell is_sequential]} {
      set kind register
    }
  }
  dict incr counts $kind

  if {$supply ne "" && $kind ne "pad"} {
    continue
  }
  if {$kind eq "none"} {
    puts $out [join [list [get_full_name $inst] $master $kind 0 0 0 0] "\t"]
    continue
  }
  lassign [sta::instance_power $inst $scene] internal switching leakage total
  puts $out [join [list [get_full_name $inst] $master $kind $internal $switching $leakage $total] "\t"]
}
close $out
puts "power_instances: [join [lmap {kind count} $counts {list $count $kind}] {, }]; $parasitics parasitics"
