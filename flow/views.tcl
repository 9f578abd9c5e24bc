# ===========================================================================
# views.tcl  Hand-off views of the final layout, one corner a run
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]

set views_dir $results/views
file mkdir $views_dir

# ---------------------------------------------------------------------------
# Corners
# ---------------------------------------------------------------------------

set corner_names [dict create \
  slow slow_1p08V_125C \
  typ  typ_1p20V_25C \
  fast fast_1p32V_m40C]

# The kit's extraction rules hold one nominal model, so the slow and fast
# corners take its capacitance 12% up and down, as the sign-off does.
set capacitance_scales [dict create \
  slow 1.12 \
  typ  1 \
  fast 0.88]

set corner_libs [dict create \
  slow $slow_libs \
  typ [list \
    $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $platform_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
    $sram_dir/lib/${counter_macro}_typ_1p20V_25C.lib \
    $sram_dir/lib/${list_macro}_typ_1p20V_25C.lib] \
  fast $fast_libs]

set step [env_or VIEWS_STEP timing]
if {$step ni {parasitics timing}} {
  error "views: unknown step $step, expected parasitics or timing"
}

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

# This step runs in OpenROAD on the final DEF and extracts once for all
# corners, as the sign-off does. The router's own extraction also puts
# 1.62 pF on each net from a pad cell to its bond pad, which the sign-off
# leaves bare, and read the slow setup slack of the same layout as
# -0.121 ns where the sign-off read +0.081 ns.
if {$step eq "parasitics"} {
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_def $results/6_final.def

  dict for {layer ohms} $cut_ohms {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }

  set rcx_rules [env_or PDK_ROOT /opt/pdk]/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $rcx_rules
  set nominal_spef $views_dir/$top_module.spef.nominal
  write_spef $nominal_spef

  set spef_handle [open $nominal_spef]
  set spef_text   [read $spef_handle]
  close $spef_handle
  dict for {corner corner_name} $corner_names {
    set scaled_text $spef_text
    if {![regsub {\*C_UNIT 1 PF} $scaled_text "*C_UNIT [dict get $capacitance_scales $corner] PF" scaled_text]} {
      error "views: $nominal_spef has no *C_UNIT 1 PF line to scale"
    }
    set spef_handle [open $views_dir/${top_module}_$corner_name.spef w]
    puts -nonewline $spef_handle $scaled_text
    close $spef_handle
  }
  file delete $nominal_spef
}

# ---------------------------------------------------------------------------
# Timing view
# ---------------------------------------------------------------------------

# A timing view is written with one corner loaded, because with several the
# fast view takes the slow corner's clock-to-output times.
if {$step eq "timing"} {
  set corner [env_or CORNER slow]
  if {![dict exists $corner_names $corner]} {
    error "views: unknown corner $corner, expected one of [dict keys $corner_names]"
  }
  set corner_name [dict get $corner_names $corner]
  set slow_libs   [dict get $corner_libs $corner]
  load_design 6_final

  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  read_spef $views_dir/${top_module}_$corner_name.spef
  puts [format "views: %s  setup %8.3f  hold %8.3f ns" $corner_name \
    [worst_slack -max] [worst_slack -min]]

  write_timing_model -library_name ${top_module}_$corner_name \
    $views_dir/${top_module}_$corner_name.lib

  # -------------------------------------------------------------------------
  # Corner-free views
  # -------------------------------------------------------------------------

  # Each layer in use is blocked over the die, the pins too. They are the
  # bond pads, which are bonded to and never routed to.
  if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$top_module.lef
    write_verilog $views_dir/$top_module.v
    write_verilog -include_pwr_gnd $views_dir/${top_module}_pg.v

    # both modes as the sign-off times them, with every clock propagated
    write_sdc -map_hpins $views_dir/${top_module}_func.sdc
    set_mode shift
    read_sdc [dict get $mode_sdc shift]
    set_propagated_clock [all_clocks]
    write_sdc -map_hpins -mode shift $views_dir/${top_module}_shift.sdc
  }
}
