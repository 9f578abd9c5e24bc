# ===========================================================================
# views.tcl  Hand-off views of the final layout, one corner a run
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]

# ---------------------------------------------------------------------------
# Corner
# ---------------------------------------------------------------------------

# A timing view is written with one corner loaded, because with several the
# fast view takes the slow corner's clock-to-output times.
set corner [env_or CORNER slow]
switch -- $corner {
  slow {
    set corner_libs $slow_libs
    set corner_name slow_1p08V_125C
  }
  typ {
    set corner_libs [list \
      $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
      $platform_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
      $sram_dir/lib/${counter_macro}_typ_1p20V_25C.lib \
      $sram_dir/lib/${list_macro}_typ_1p20V_25C.lib]
    set corner_name typ_1p20V_25C
  }
  fast {
    set corner_libs [list \
      $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
      $platform_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
      $sram_dir/lib/${counter_macro}_fast_1p32V_m55C.lib \
      $sram_dir/lib/${list_macro}_fast_1p32V_m55C.lib]
    set corner_name fast_1p32V_m40C
  }
  default {
    error "views: unknown corner $corner, expected slow, typ or fast"
  }
}
set slow_libs $corner_libs
load_design 6_final

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

set views_dir $results/views
file mkdir $views_dir

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views_dir/$top_module.spef
read_spef $views_dir/$top_module.spef

puts [format "views: %s  setup %8.3f  hold %8.3f ns" $corner_name \
  [worst_slack -max] [worst_slack -min]]

# ---------------------------------------------------------------------------
# Timing view
# ---------------------------------------------------------------------------

write_timing_model -library_name ${top_module}_$corner_name \
  $views_dir/${top_module}_$corner_name.lib

# ---------------------------------------------------------------------------
# Corner-free views
# ---------------------------------------------------------------------------

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$top_module.lef
  write_verilog $views_dir/$top_module.v
  write_sdc -map_hpins $views_dir/$top_module.sdc
}
