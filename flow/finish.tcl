# ===========================================================================
# finish.tcl  Final checks, database and GDS with seal ring and fill
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]
load_design 5_eco
load_scenes

set block [ord::get_db_block]

set report_dir $results/reports
file mkdir $report_dir

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

global_connect
check_placement -verbose
check_antennas
drt::check_drc -output_file $report_dir/6_final_drc.rpt

write_verilog $results/6_final.v
write_stage 6_final

# ---------------------------------------------------------------------------
# Timing on extracted wires
# ---------------------------------------------------------------------------

extract_stage 6_final
report_scenes finish
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $report_dir/6_final_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $report_dir/6_final_hold.rpt
report_clock_skew > $report_dir/6_final_skew.rpt
report_design_area

# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------

# The layout viewer's technology gets the LEF views by absolute path, since
# it would read relative ones from the DEF's folder.
set klayout_dir [file join [env_or PDK_ROOT /opt/pdk] ihp-sg13g2 libs.tech klayout]
set ::env(PDK)          ihp-sg13g2
set ::env(KLAYOUT_PATH) $klayout_dir

set lef_entries ""
foreach lef [concat [list $tech_lef] $cell_lefs] {
  append lef_entries "<lef-files>[file normalize $lef]</lef-files>"
}
set template [open $platform_dir/sg13g2.lyt]
set technology [read $template]
close $template
regsub {<lef-files>[^<]*</lef-files>} $technology $lef_entries technology
regsub {<map-file>[^<]*</map-file>} $technology \
  "<map-file>[file normalize $platform_dir/sg13g2.map]</map-file>" technology
set technology_file $results/6_final.lyt
set handle [open $technology_file w]
puts -nonewline $handle $technology
close $handle

set cell_gds [list \
  $platform_dir/gds/sg13g2_stdcell.gds \
  $platform_dir/gds/sg13g2_io.gds \
  $platform_dir/gds/bondpad_70x70.gds \
  $sram_dir/gds/$counter_macro.gds \
  $sram_dir/gds/$list_macro.gds]

# The SRAMs' own GDS holds a few empty edge and corner cells.
set ::env(GDS_ALLOW_EMPTY) {RM_IHPSG13_.P_BITKIT_16x2_.*}
exec klayout -zz \
  -rd design_name=$top_module \
  -rd in_def=$results/6_final.def \
  -rd in_files=[join $cell_gds " "] \
  -rd seal_file= \
  -rd layer_map= \
  -rd tech_file=$technology_file \
  -rd out_file=$results/6_final_merged.gds \
  -r [env_or FLOW_HOME /opt/orfs/flow]/util/def2stream.py \
  >& $results/logs/6_final_stream.log

# The seal ring's cell takes its length along y as width.
set die [$block getDieArea]
exec klayout -n sg13g2 -zz \
  -rd width=[microns [$die dy]] \
  -rd height=[microns [$die dx]] \
  -rd input=$results/6_final_merged.gds \
  -rd output=$results/6_final_sealed.gds \
  -r $klayout_dir/tech/scripts/sealring.py \
  >& $results/logs/6_final_sealring.log

# The kit's Activ and GatPoly fill runs flat over every transistor and does
# not end on a die this size, so that fill is tiled here outside the outlines
# of all cells, macros and pads. Each tile is a 3.4 um Activ square crossed
# by GatPoly with 0.2 um end caps, on a 5 um pitch. Nothing is filled in the
# monitor keep-out, whose markers also stop the kit's metal fill there.
set keepout ""
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "Metal1"} {
    set box [$obstruction getBBox]
    set keepout [join [list [microns [$box xMin]] [microns [$box yMin]] \
                            [microns [$box xMax]] [microns [$box yMax]]] ,]
  }
}
set fill_script [file join [file dirname [info script]] fill.py]

# A level may set a larger tile, where pads and macros take more of the die.
set activ_tile ""
if {[info exists activ_fill_tile]} {
  set activ_tile [join $activ_fill_tile ,]
}

exec klayout -zz \
  -rd step=activ \
  -rd input_file=$results/6_final_sealed.gds \
  -rd output_file=$results/6_final_activ.gds \
  -rd keepout_box=$keepout \
  -rd activ_tile=$activ_tile \
  -r $fill_script \
  >& $results/logs/6_final_activ_fill.log

exec klayout -n sg13g2 -zz \
  -rd output_file=$results/6_final_metal.gds \
  -rd no_activ \
  -r $klayout_dir/tech/scripts/filler.py \
  $results/6_final_activ.gds \
  >& $results/logs/6_final_metal_fill.log

# The kit's metal fill keeps 1.5 to 2 um between its squares, which leaves
# Metal2 to Metal4 under 25% in the windows that hold three SRAMs. A pass of
# 1 um squares at the minimum space fills the gaps outside macros and pads.
exec klayout -zz \
  -rd step=dense \
  -rd input_file=$results/6_final_metal.gds \
  -rd output_file=$results/6_final.gds \
  -r $fill_script \
  >& $results/logs/6_final_dense_fill.log

file delete $results/6_final_merged.gds $results/6_final_sealed.gds \
  $results/6_final_activ.gds $results/6_final_metal.gds
puts "finish: wrote $results/6_final.gds"
