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

gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Blockages/*" visible true
gui::set_display_controls "Misc/Instances/names" visible false
save_image -resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 2.0}] $::env(IMAGE)
