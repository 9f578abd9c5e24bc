# ===========================================================================
# route.tcl  Global route, repair, antennas, fill and detailed route
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]
load_design 4_cts

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Modes and corners
# ---------------------------------------------------------------------------

set fast_libs [list \
  $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $platform_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $sram_dir/lib/${counter_macro}_fast_1p32V_m55C.lib \
  $sram_dir/lib/${list_macro}_fast_1p32V_m55C.lib]
set mode_sdc [dict create \
  func  $sdc_file \
  shift [file join [file dirname $sdc_file] shift.sdc]]

foreach lib $fast_libs {
  read_liberty $lib
}
set ::clock_tree_built 1
dict for {mode sdc} $mode_sdc {
  set_mode $mode
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}
foreach mode [dict keys $mode_sdc] {
  define_scene ${mode}_slow -mode $mode -liberty $slow_libs
  define_scene ${mode}_fast -mode $mode -liberty $fast_libs
}
source $platform_dir/setRC.tcl

set report_dir $results/reports
file mkdir $report_dir

proc report_scenes {stage} {
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    puts [format "%s: %-10s  setup %8.3f  hold %8.3f ns" $stage $scene \
      [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  }
}

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------

# Metal2 carries most pin access, so it keeps the largest reserve.
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4-Metal5 0.1

global_route -congestion_report_file $report_dir/5_route_congestion.rpt -verbose

# ---------------------------------------------------------------------------
# Repair on global routes
# ---------------------------------------------------------------------------

estimate_parasitics -global_routing
report_scenes route_global

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.03
# Hold lost 0.06 ns from the global-route estimate to extracted wires at the
# fast corner, so the margin here is larger than after the tree.
repair_timing -hold -hold_margin 0.15
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_scenes route_repaired

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------

repair_antennas sg13g2_antennanp -ratio_margin 10
check_antennas

# ---------------------------------------------------------------------------
# Fill cells
# ---------------------------------------------------------------------------

# Decap cells are left out, because they break M1.b in the kit's rules.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# ---------------------------------------------------------------------------
# Macro pin edges
# ---------------------------------------------------------------------------

# The SRAMs' LEF pins on the pin edge end 0.26 um into the macro, where the
# GDS carries the same metal on to the obstruction at 0.52 um. A wire that
# ends past the LEF pin then leaves a Metal2 notch against a neighbouring pin
# of its own net that only the GDS shows. Each pin is therefore lengthened by
# 0.05 um of its own net for the router, which keeps the 0.21 um space to
# the obstruction. The stubs are taken out again after the detailed route,
# since the GDS has that metal and the placement check reads a special wire
# over a macro as a blocked layer.
set metal2     [[ord::get_db_tech] findLayer Metal2]
set pin_stubs  {}
set pin_reach  [um 0.05]
set pin_length [um 0.26]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni [list $counter_macro $list_macro]} {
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
    if {$orient eq "R90" && [$pin xMax] == [$outline xMax] && [$pin dx] == $pin_length} {
      set box [list [expr {[$pin xMin] - $pin_reach}] [$pin yMin] [$pin xMin] [$pin yMax]]
    } elseif {$orient eq "R270" && [$pin xMin] == [$outline xMin] && [$pin dx] == $pin_length} {
      set box [list [$pin xMax] [$pin yMin] [expr {[$pin xMax] + $pin_reach}] [$pin yMax]]
    } else {
      continue
    }
    set stub [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $stub $metal2 {*}$box NONE
    lappend pin_stubs $stub
  }
}
puts "route: [llength $pin_stubs] macro pins lengthened on Metal2"

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------

detailed_route -output_drc $report_dir/5_route_drc.rpt
foreach stub $pin_stubs {
  odb::dbSWire_destroy $stub
}
check_antennas

write_verilog $results/5_route.v
write_stage 5_route

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/5_route.spef
read_spef $results/5_route.spef
report_scenes route_extracted
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $report_dir/5_route_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $report_dir/5_route_hold.rpt
report_design_area
