# ===========================================================================
# setup.tcl  Libraries, design settings and shared layout steps
# ===========================================================================

# ---------------------------------------------------------------------------
# Environment
# ---------------------------------------------------------------------------

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set flow_dir     [file dirname [file normalize [info script]]]
set results      [env_or RESULTS build/zuera]
set platform_dir [env_or PLATFORM [env_or FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2]
set sram_dir     [env_or PDK_ROOT /opt/pdk]/ihp-sg13g2/libs.ref/sg13g2_sram
set netlist      [env_or NETLIST $results/synth.v]
set sdc_file     [env_or SDC [file join $flow_dir .. constraints func.sdc]]
set top_rtl      [env_or TOP_RTL [file join $flow_dir .. rtl zuera.sv]]
set threads      [env_or THREADS 4]

file mkdir $results
set_thread_count $threads

# ---------------------------------------------------------------------------
# Design settings
# ---------------------------------------------------------------------------

# Each level keeps its outline, floorplan and tree settings in a file of its
# own, named after the level.
set flow_level    [env_or LEVEL zuera]
set level_file    [file join $flow_dir levels $flow_level.tcl]
if {![file exists $level_file]} {
  error "setup: level $flow_level has no settings file $level_file"
}
source $level_file

# A layout variant of the level adds its settings to the level's.
set flow_variant [env_or VARIANT ""]
if {$flow_variant ne ""} {
  set variant_file [file join $flow_dir levels ${flow_level}_$flow_variant.tcl]
  if {![file exists $variant_file]} {
    error "setup: level $flow_level has no variant $flow_variant ($variant_file)"
  }
  source $variant_file
}

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

set tech_lef  $platform_dir/lef/sg13g2_tech.lef
set cell_lefs [list \
  $platform_dir/lef/sg13g2_stdcell.lef \
  $platform_dir/lef/sg13g2_io.lef \
  $platform_dir/lef/bondpad_70x70.lef \
  $sram_dir/lef/$counter_macro.lef \
  $sram_dir/lef/$list_macro.lef]

set slow_libs [list \
  $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $sram_dir/lib/${counter_macro}_slow_1p08V_125C.lib \
  $sram_dir/lib/${list_macro}_slow_1p08V_125C.lib]

set dont_use_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# ---------------------------------------------------------------------------
# Loading
# ---------------------------------------------------------------------------

# A stage starts from the netlist (floorplan) or from the previous stage's
# database, which already holds the LEF views.
proc load_design {source} {
  foreach lib $::slow_libs {
    read_liberty $lib
  }
  if {$source eq "netlist"} {
    read_lef $::tech_lef
    foreach lef $::cell_lefs {
      read_lef $lef
    }
    read_verilog $::netlist
    link_design $::top_module
  } else {
    read_db $::results/$source.odb
  }
  read_sdc $::sdc_file
  set_dont_use $::dont_use_cells
  source $::platform_dir/setRC.tcl
  if {$source ne "netlist"} {
    set_routing_layers -signal $::signal_layer_min-$::signal_layer_max
  }
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
}

proc write_stage {name} {
  write_db  $::results/$name.odb
  write_def $::results/$name.def
}

# ---------------------------------------------------------------------------
# Tracks
# ---------------------------------------------------------------------------

# The cells' pins lie on a 0.48 um grid across and a 0.42 um grid up each row,
# so every lower layer gets both pitches; the platform's own tracks miss them.
proc make_core_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0
  set_routing_layers -signal $::signal_layer_min-$::signal_layer_max
}

proc um {value} {
  return [ord::microns_to_dbu $value]
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# ---------------------------------------------------------------------------
# Modes and corners after the tree
# ---------------------------------------------------------------------------

set fast_libs [list \
  $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $platform_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $sram_dir/lib/${counter_macro}_fast_1p32V_m55C.lib \
  $sram_dir/lib/${list_macro}_fast_1p32V_m55C.lib]
set mode_sdc [dict create \
  func  $sdc_file \
  shift [file join [file dirname $sdc_file] shift.sdc]]
set scenes {func_slow func_fast shift_slow shift_fast}

# Both modes at the slow and the fast corner, with every clock propagated.
proc load_scenes {} {
  foreach lib $::fast_libs {
    read_liberty $lib
  }
  set ::clock_tree_built 1
  dict for {mode sdc} $::mode_sdc {
    set_mode $mode
    read_sdc $sdc
    set_propagated_clock [all_clocks]
  }
  foreach mode [dict keys $::mode_sdc] {
    define_scene ${mode}_slow -mode $mode -liberty $::slow_libs
    define_scene ${mode}_fast -mode $mode -liberty $::fast_libs
  }
  source $::platform_dir/setRC.tcl
}

proc report_scenes {stage} {
  foreach scene $::scenes {
    puts [format "%s: %-10s  setup %8.3f  hold %8.3f ns" $stage $scene \
      [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  }
}

# ---------------------------------------------------------------------------
# Root clock gates
# ---------------------------------------------------------------------------

# The lanes' gated branches are balanced from the middle of the strip between
# the lower and upper counter memories, on the core's vertical centre line
# under the core_clk pad. The gates are placed there in a column, one row
# apart, and left for the legalizer.
proc place_root_gates {stage} {
  set block [ord::get_db_block]
  set lower_top    {}
  set upper_bottom {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::counter_macro} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yCenter] < [[$block getCoreArea] yCenter]} {
      lappend lower_top [$box yMax]
    } else {
      lappend upper_bottom [$box yMin]
    }
  }
  set gate_x [microns [[$block getCoreArea] xCenter]]
  set gate_y [expr {([microns [tcl::mathfunc::max {*}$lower_top]] \
                     + [microns [tcl::mathfunc::min {*}$upper_bottom]]) / 2.0}]

  # A level may add gates that seldom open, so that the trunk ends here.
  set patterns {*u_root_gate* u_core.u_list_root_gate*}
  if {[info exists ::root_gate_additions]} {
    set patterns [concat $patterns $::root_gate_additions]
  }
  set root_gates [get_cells -filter "ref_name =~ sg13g2_slgcp*" $patterns]
  puts "$stage: [llength $root_gates] root gates at [format {%.1f %.1f} $gate_x $gate_y]"
  set row_height [microns [[[lindex [$block getRows] 0] getBBox] dy]]
  set offset 0
  foreach gate $root_gates {
    set inst [$block findInst [get_full_name $gate]]
    set y [expr {$gate_y + (($offset % 2) ? 1 : -1) * (($offset + 1) / 2) * $row_height}]
    $inst setLocation [um [expr {$gate_x - [microns [[$inst getMaster] getWidth]] / 2.0}]] [um $y]
    $inst setPlacementStatus PLACED
    incr offset
  }
  return $root_gates
}

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

proc pad_core_net {port pin} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    set pad_pin [[$iterm getInst] findITerm $pin]
    if {$pad_pin ne "NULL" && [$pad_pin getNet] ne "NULL"} {
      return [$pad_pin getNet]
    }
  }
  error "no $pin net behind port $port"
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return [$iterm getNet]
}

# Connects the scan data pins in the given order, from the chain's head net
# to the tail gate's pin, and returns the order used. No chain may end on a
# synchronizer's first stage, whose capture would then feed the scan_out pad,
# so the nearest other flop takes the end.
proc stitch_chain {order head_net tail_pin} {
  set last [expr {[llength $order] - 1}]
  for {set k $last} {$k >= 0} {incr k -1} {
    if {![string match $::scan_sync_pattern [[lindex $order $k] getName]]} {
      break
    }
  }
  if {$k < 0} {
    error "a chain holds only synchronizer stages"
  }
  if {$k != $last} {
    set end_flop [lindex $order $k]
    set order [linsert [lreplace $order $k $k] end $end_flop]
  }

  set previous $head_net
  foreach inst $order {
    set scan_pin [$inst findITerm SCD]
    if {[$scan_pin getNet] ne "NULL"} {
      $scan_pin disconnect
    }
    $scan_pin connect $previous
    set previous [output_net $inst Q]
  }
  set tie_net [$tail_pin getNet]
  $tail_pin disconnect
  $tail_pin connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie_cell [[lindex [$tie_net getITerms] 0] getInst]
    if {[string match sg13g2_tie* [[$tie_cell getMaster] getName]]} {
      odb::dbInst_destroy $tie_cell
      odb::dbNet_destroy $tie_net
    }
  }
  return $order
}

# ---------------------------------------------------------------------------
# Extraction
# ---------------------------------------------------------------------------

# Cut resistances in ohms, as the sign-off extraction sets them. The
# platform's own figures are a tenth of these on Via1 to Via4.
set cut_ohms {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

proc extract_stage {name} {
  dict for {layer ohms} $::cut_ohms {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::results/$name.spef
  read_spef $::results/$name.spef
  if {[info exists ::corner_cap_scale]} {
    read_corner_parasitics $name
  }
}

# Sign-off times the slow corner with the extracted capacitance 1.12 times
# and the fast corner 0.88 times. A level that sets corner_cap_scale times
# each scene on a copy of the stage's SPEF with that capacitance unit, so
# that the repairs after routing see the same wires.
proc read_corner_parasitics {name} {
  lassign $::corner_cap_scale slow_scale fast_scale
  foreach {corner scale} [list slow $slow_scale fast $fast_scale] {
    set in  [open $::results/$name.spef r]
    set out [open $::results/$name.$corner.spef w]
    set units 0
    while {[gets $in line] >= 0} {
      if {[regexp {^\*C_UNIT 1 PF$} $line]} {
        set line "*C_UNIT $scale PF"
        incr units
      }
      puts $out $line
    }
    close $in
    close $out
    if {$units != 1} {
      error "read_corner_parasitics: $name.spef has $units lines *C_UNIT 1 PF, expected one"
    }
    foreach scene $::scenes {
      if {[string match *_$corner $scene]} {
        read_spef -corner $scene $::results/$name.$corner.spef
      }
    }
  }
}

# ---------------------------------------------------------------------------
# SRAM pin stubs for the router
# ---------------------------------------------------------------------------

# The SRAMs' LEF pins on the pin edge end 0.26 um into the macro, where the
# GDS carries the same metal on to the obstruction at 0.52 um. A wire that
# ends past the LEF pin then leaves a Metal2 notch against a neighbouring pin
# of its own net that only the GDS shows. Each pin is therefore lengthened by
# 0.05 um of its own net for the router, which keeps the 0.21 um space to
# the obstruction. The stubs are taken out again after the detailed route,
# since the GDS has that metal and the placement check reads a special wire
# over a macro as a blocked layer.
proc add_pin_stubs {} {
  set block  [ord::get_db_block]
  set metal2 [[ord::get_db_tech] findLayer Metal2]
  set stubs  {}
  set reach  [um 0.05]
  set length [um 0.26]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni [list $::counter_macro $::list_macro]} {
      continue
    }
    set outline [$inst getBBox]
    set orient  [$inst getOrient]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set pin [$iterm getBBox]
      if {$orient eq "R90" && [$pin xMax] == [$outline xMax] && [$pin dx] == $length} {
        set box [list [expr {[$pin xMin] - $reach}] [$pin yMin] [$pin xMin] [$pin yMax]]
      } elseif {$orient eq "R270" && [$pin xMin] == [$outline xMin] && [$pin dx] == $length} {
        set box [list [$pin xMax] [$pin yMin] [expr {[$pin xMax] + $reach}] [$pin yMax]]
      } else {
        continue
      }
      set stub [odb::dbSWire_create $net ROUTED]
      odb::dbSBox_create $stub $metal2 {*}$box NONE
      lappend stubs $stub
    }
  }
  puts "route: [llength $stubs] macro pins lengthened on Metal2"
  return $stubs
}

proc remove_pin_stubs {stubs} {
  foreach stub $stubs {
    odb::dbSWire_destroy $stub
  }
}

set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
