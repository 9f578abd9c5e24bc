# ===========================================================================
# picture.tcl  Layout picture of a stage's DEF
# ===========================================================================

set platform_dir [expr {[info exists ::env(PLATFORM)] ? $::env(PLATFORM) : "$::env(FLOW_HOME)/platforms/ihp-sg13g2"}]
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $platform_dir/lef/sg13g2_tech.lef
foreach lef [list $platform_dir/lef/sg13g2_stdcell.lef $platform_dir/lef/sg13g2_io.lef \
               $platform_dir/lef/bondpad_70x70.lef \
               $sram_dir/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
               $sram_dir/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef] {
  read_lef $lef
}
read_def $::env(DEF)

# The display controls only act inside the viewer, so the picture is drawn
# there. Wires, the power grid and the fill cells are hidden, because at the
# README's size the TopMetal grid otherwise covers the macros, the
# standard-cell areas and the monitor keep-out.
proc draw_picture {} {
  gui::fit
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/Fill cell" visible false
  gui::set_display_controls "Misc/Instances/names" visible false
  save_image -width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 600}] $::env(IMAGE)
}

gui::show draw_picture false
