# ===========================================================================
# check_placed.tcl  Constraint, macro and supply checks on a placement
# ===========================================================================

set platform $::env(PLATFORM)
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $sram_dir/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram_dir/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

# a placed database, or a netlist before placement
if {[info exists ::env(DB)]} {
  read_db $::env(DB)
} else {
  read_lef $platform/lef/sg13g2_tech.lef
  foreach lef [list $platform/lef/sg13g2_stdcell.lef $platform/lef/sg13g2_io.lef \
                 $sram_dir/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $sram_dir/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef] {
    read_lef $lef
  }
  read_verilog $::env(NETLIST)
  link_design $::env(TOP)
}
read_sdc $::env(SDC)

# Constraints. A clock's own output port needs no output delay.
with_output_to_variable report { check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks }
puts $report
set sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend sources [get_full_name $source]
  }
}
set section ""
foreach line [split $report "\n"] {
  if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> section]} continue
  set name [string trim $line]
  if {$name eq "" || ![regexp {^ } $line]} continue
  if {[string match "unconstrained endpoint*" $section] && $name ni $sources} {
    puts "ENDPOINT $name is unconstrained"
  }
  if {[string match "unclocked register*" $section]} {
    puts "CLOCK $name has no clock"
  }
}

# macros inside the core, on the grid and apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    puts "MACRO [$inst getName] is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "MACRO [$inst getName] lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    puts "MACRO [$inst getName] is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      puts "MACRO [$first getName] overlaps [$second getName]"
    }
  }
}

# every supply pin on a net
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      puts "SUPPLY [$inst getName]/[[$iterm getMTerm] getName] is on no net"
    }
  }
}
