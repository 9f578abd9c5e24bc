# ===========================================================================
# path_classes.tcl  Endpoints of a stage sorted by path class
# ===========================================================================

# Environment: RESULTS, LEVEL, SDC, STAGE (3_place or a later stage),
# REPORT (output table), LIMIT (slack in ns up to which paths are listed)
source [file join [file dirname [info script]] .. flow setup.tcl]

set stage  $::env(STAGE)
set report $::env(REPORT)
set limit  [env_or LIMIT 1.0]
set placed [expr {$stage eq "3_place"}]

load_design $stage

# Before the tree the clocks are ideal and only the slow corner is read.
# After it both modes are timed at both corners with propagated clocks.
if {$placed} {
  read_sdc $sdc_file
  source $platform_dir/setRC.tcl
  set checks {{func_slow max}}
} else {
  load_scenes
  set checks {{func_slow max} {shift_slow max} {func_fast min} {shift_fast min}}
}
# a routed stage is timed on its extracted wires, an earlier one on estimates
set spef $results/$stage.spef
if {[file exists $spef]} {
  read_spef $spef
  if {!$placed && [info exists corner_cap_scale]} {
    read_corner_parasitics $stage
  }
} else {
  estimate_parasitics -placement
}

# Classes in the order they are tried; the first match takes the path.
# Each rule is a start pattern and an end pattern (string match on full
# pin or port names) or the word "clocks" for paths between two clocks. A
# class may have several rules; the memory ports' gate enables count with
# the memories' inputs, since the memory clock's lead costs both.
set classes {
  counter_read   {*u_count?.u_sram.u_macro/?_DOUT* *}
  list_read      {*u_list_*.u_macro/A_DOUT* *}
  memory_inputs  {* *.u_macro/*}
  memory_inputs  {* *u_port_?_gate.u_icg/GATE}
  memory_inputs  {* *u_list_store.u_unit_gate.u_icg/GATE}
  memory_inputs  {* *u_list_store.u_cell_gate.u_icg/GATE}
  trunk_gates    {* *.u_root_gate.u_icg/GATE}
  trunk_gates    {* *u_list_root_gate.u_icg/GATE}
  trunk_gates    {* *u_regs.u_*_gate.u_icg/GATE}
  trunk_gates    {* *u_distributor.u_track_gate.u_icg/GATE}
  trunk_gates    {* *u_fifo.u_*_side_gate.u_icg/GATE}
  trunk_gates    {* *u_link_rx.*_gate.u_icg/GATE}
  trunk_gates    {* *u_link_snapshot.u_copy_gate.u_icg/GATE}
  trunk_gates    {* *u_link_tx.u_send_gate.u_icg/GATE}
  trunk_gates    {* *u_out_clock_stop.u_*_gate.u_icg/GATE}
  counter_loop   {*u_lane.u_count?.*/Q *u_lane.u_count?.*}
  lane_other     {*u_lane.* *u_lane.*}
  reset_input    {rst_n *}
  link_inputs    {lnk_in_* *}
  spi_inputs     {spi_* *}
  scan_inputs    {scan_* *}
  output_link    {* lnk_out_*}
  other_outputs  {* {[a-z]*_*[a-z0-9]}}
  crossings      clocks
  core_other     {* *}
}

set class_names {}
foreach {name rule} $classes {
  if {$name ni $class_names} {
    lappend class_names $name
  }
}

proc path_class {start end start_clock end_clock} {
  foreach {name rule} $::classes {
    if {$rule eq "clocks"} {
      if {$start_clock ne "" && $end_clock ne "" && $start_clock ne $end_clock} {
        return $name
      }
      continue
    }
    lassign $rule start_pattern end_pattern
    if {[string match $start_pattern $start] && [string match $end_pattern $end]} {
      # a port name holds no dot, an instance pin does
      if {$name eq "other_outputs" && [string first "." $end] >= 0} {
        continue
      }
      if {$name in {reset_input link_inputs spi_inputs scan_inputs} && [string first "." $start] >= 0} {
        continue
      }
      return $name
    }
  }
  return core_other
}

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return ""
  }
  return [get_name $clock]
}

set out [open $report w]
puts $out [format "# %s of %s, endpoints with slack up to %.2f ns, worst path per endpoint" $stage $::env(LEVEL) $limit]
puts $out [format "%-10s %-5s %-15s %6s %6s %9s  %s" check kind class paths failing worst "worst path"]
foreach check $checks {
  lassign $check scene kind
  set scene_args {}
  if {!$placed} {
    set scene_args [list -scene $scene]
  }
  set ends [find_timing_paths -path_delay $kind {*}$scene_args -group_path_count 200000 \
    -endpoint_path_count 1 -slack_max $limit -sort_by_slack]
  set count   [dict create]
  set failing [dict create]
  set worst   [dict create]
  set example [dict create]
  foreach end $ends {
    set slack [get_property $end slack]
    set start [get_full_name [get_property $end startpoint]]
    set stop  [get_full_name [get_property $end endpoint]]
    set name  [path_class $start $stop [clock_name [get_property $end startpoint_clock]] \
      [clock_name [get_property $end endpoint_clock]]]
    dict incr count $name
    if {$slack < 0.0} {
      dict incr failing $name
    }
    if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
      dict set worst $name $slack
      dict set example $name "$start -> $stop"
    }
  }
  foreach name $class_names {
    if {![dict exists $count $name]} {
      continue
    }
    set fail [expr {[dict exists $failing $name] ? [dict get $failing $name] : 0}]
    puts $out [format "%-10s %-5s %-15s %6d %6d %9.3f  %s" $scene $kind $name [dict get $count $name] $fail \
      [dict get $worst $name] [dict get $example $name]]
  }
}
close $out
puts "path_classes: wrote $report"
