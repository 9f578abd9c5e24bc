# ===========================================================================
# power_instances.tcl  Power of every instance over a VCD window
# ===========================================================================

foreach name {DB LIBS SDC VCD SCOPE BEGIN END OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "power_instances: $name is not set"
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
puts $out "instance\tmaster\tclock\tsequential\tinternal\tswitching\tleakage\ttotal"
set count 0
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  set clock 0
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    if {[get_property $pin clocks] ne ""} {
      set clock 1
    }
  }
  # bond pads, fillers and corners have no Liberty view and count nothing
  set lib_cell [get_lib_cells -quiet -of_objects $inst]
  if {$lib_cell eq ""} {
    puts $out [join [list [get_full_name $inst] $master 0 0 0 0 0 0] "\t"]
    continue
  }
  set sequential [expr {[get_property $lib_cell is_sequential] ? 1 : 0}]
  lassign [sta::instance_power $inst $scene] internal switching leakage total
  puts $out [join [list [get_full_name $inst] $master $clock $sequential $internal $switching $leakage $total] "\t"]
  incr count
}
close $out
puts "power_instances: $count instances, $parasitics parasitics"
