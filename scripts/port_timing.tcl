# ===========================================================================
# port_timing.tcl  Flat port timing and group slacks of a layout
# ===========================================================================

proc env_required {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "port_timing: $name is not set"
  }
  return $::env($name)
}

set out_file [env_required OUT]
set ports    [expr {[info exists ::env(PORTS)] ? $::env(PORTS) : ""}]

foreach lib [env_required LIBS] {
  read_liberty $lib
}
read_db [env_required DB]
set ::clock_tree_built 1
read_sdc [env_required SDC]
set_propagated_clock [all_clocks]
read_spef [env_required SPEF]

set out [open $out_file.part w]

proc ns {seconds} {
  return [format %.6f [expr {$seconds * 1e9}]]
}

proc row {args} {
  puts $::out [join $args \t]
}

proc port_load {port} {
  sta::redirect_string_begin
  report_net -digits 6 $port
  set text [sta::redirect_string_end]
  if {![regexp {Total capacitance:\s+([0-9.eE+-]+)} $text -> load]} {
    error "port_timing: no total capacitance for $port"
  }
  return $load
}

proc rise_time {clock} {
  return [lindex [$clock waveform] 0]
}

proc edge_name {edge} {
  return [expr {[$edge transition] in {^ rise} ? "rise" : "fall"}]
}

# ---------------------------------------------------------------------------
# Group slacks
# ---------------------------------------------------------------------------

foreach {side delay} {setup max hold min} {
  foreach end [find_timing_paths -path_delay $delay -group_path_count 1] {
    row group [$end path_group_name] $side [ns [$end slack]]
  }
}

# ---------------------------------------------------------------------------
# Ports
# ---------------------------------------------------------------------------

set clock_ports     {}
set generated_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [get_full_name $source]
    lappend clock_ports $port
    if {[get_property $clock is_generated]} {
      dict set generated_ports $port $clock
    }
  }
}

set inputs  {}
set outputs {}
foreach pattern $ports {
  set matched [get_ports -quiet $pattern]
  if {![llength $matched]} {
    error "port_timing: no port matches $pattern"
  }
  foreach port $matched {
    set name [get_full_name $port]
    if {[get_property $port direction] eq "input"} {
      if {$name ni $clock_ports} {
        lappend inputs $name
      }
    } elseif {![dict exists $generated_ports $name]} {
      lappend outputs $name
    }
  }
}

# worst slack of each port's paths, as the constraints time them
set port_ends {}
foreach name $inputs {
  lappend port_ends $name from
}
foreach name $outputs {
  lappend port_ends $name to
}
foreach {name direction} $port_ends {
  foreach rf {rise fall} {
    foreach {side delay} {setup max hold min} {
      set ends [find_timing_paths -${rf}_$direction [get_ports $name] -path_delay $delay -group_path_count 1]
      if {[llength $ends]} {
        row slack $name $side $rf [ns [tcl::mathfunc::min {*}[lmap end $ends {$end slack}]]]
      }
    }
  }
}

# Setup and hold as a timing view states them: from the pin to the
# register, less the clock's insertion delay, plus the register's own check.
# Clock uncertainty is left out, since a view leaves it to its user.
foreach name $inputs {
  foreach rf {rise fall} {
    foreach {side delay} {setup max hold min} {
      set found 0
      foreach end [find_timing_paths -${rf}_from [get_ports $name] -path_delay $delay -group_path_count 1] {
        if {![$end is_check] || [$end is_path_delay]} {
          continue
        }
        set start [lindex [$end points] 0]
        if {[get_full_name [$start pin]] ne $name} {
          error "port_timing: path from $name starts at [get_full_name [$start pin]]"
        }
        set data_delay [expr {[$end data_arrival_time] - [$start arrival]}]
        set clock_delay [$end target_clk_delay]
        if {$side eq "setup"} {
          set value [expr {$data_delay - $clock_delay + [$end margin]}]
        } else {
          set value [expr {$clock_delay - $data_delay + [$end margin]}]
        }
        set edge  [$end target_clk_edge]
        set clock [$edge clock]
        set clock_port [get_full_name [lindex [get_property $clock sources] 0]]
        if {!$found || $value > $worst} {
          set worst $value
          set worst_row [list port $name $side $rf $clock_port [ns $value] [edge_name $edge] \
            [get_property [get_ports $clock_port] slew_max_rise] \
            [get_property [get_ports $name] slew_max_$rf]]
        }
        set found 1
      }
      if {!$found} {
        error "port_timing: no $side check from $name ($rf)"
      }
      row {*}$worst_row
    }
  }
}

# The view's delay arcs carry no derate, since the timing that uses it
# applies its own, so outputs and forwarded clocks are timed without one.
unset_timing_derate

foreach name $outputs {
  foreach rf {rise fall} {
    foreach {side delay} {late max early min} {
      set ends [find_timing_paths -rise_from [all_clocks] -${rf}_to [get_ports $name] -path_delay $delay \
                  -group_path_count 1]
      if {![llength $ends]} {
        error "port_timing: no path to $name ($rf)"
      }
      set worst_row {}
      foreach end $ends {
        set clock [$end startpoint_clock]
        set clock_port [get_full_name [lindex [get_property $clock sources] 0]]
        set value [expr {[$end data_arrival_time] - [rise_time $clock]}]
        if {![llength $worst_row] || ($side eq "late" ? $value > $worst : $value < $worst)} {
          set worst $value
          set worst_row [list port $name $side $rf $clock_port [ns $value] rise \
            [get_property [get_ports $clock_port] slew_max_rise] [port_load $name]]
        }
      }
      row {*}$worst_row
    }
  }
}

# A forwarded clock's delay to its pin is the insertion delay of the
# generated clock: early where it captures setup, late where it holds.
set named [lmap port [get_ports -quiet $ports] {get_full_name $port}]
dict for {name clock} $generated_ports {
  if {$name ni $named} {
    continue
  }
  foreach {side delay} {early max late min} {
    set ends [find_timing_paths -to $clock -path_delay $delay -group_path_count 1]
    if {![llength $ends]} {
      error "port_timing: nothing is captured by [get_name $clock]"
    }
    set end    [lindex $ends 0]
    set master [$end startpoint_clock]
    set master_port [get_full_name [lindex [get_property $master sources] 0]]
    row port $name $side rise $master_port [ns [$end target_clk_delay]] rise \
      [get_property [get_ports $master_port] slew_max_rise] [port_load $name]
  }
}

close $out
file rename -force $out_file.part $out_file
puts "port_timing: wrote $out_file"
