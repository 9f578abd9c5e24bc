# ===========================================================================
# synth.tcl  Synthesis of zuera at the slow corner
# ===========================================================================

# Environment: PLATFORM, PDK_ROOT, RESULTS, SDC, THREADS, TOP, DEFINES; words: the RTL files
set top       $::env(TOP)
set platform  $::env(PLATFORM)
set sram_dir  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set results   $::env(RESULTS)
set reports   $results/reports
file mkdir $reports

set_thread_count $::env(THREADS)

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

# the first file sets the units, and the macros come last
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $sram_dir/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram_dir/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $sram_dir/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_lef $sram_dir/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

# Pads would otherwise serve as buffers. Scan flops and lockup latches are
# placed by the layout flow, clock gates only through the wrapper, and delay
# cells are kept for hold repair.
set_dont_use {
  sg13g2_IOPad*
  sg13g2_sdf*
  sg13g2_lgcp_1
  sg13g2_slgcp_1
  sg13g2_dlh*
  sg13g2_dll*
  sg13g2_dlygate*
  sg13g2_ebufn*
  sg13g2_einvn*
  sg13g2_sighold
  sg13g2_antennanp
  sg13g2_dfrbp_2
  sg13g2_fill*
  sg13g2_decap*
}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

# a level's defines, NAME=VALUE words, one option each
set defines {}
if {[info exists ::env(DEFINES)]} {
  foreach define $::env(DEFINES) {
    lappend defines -define $define
  }
}
read_rtl -top $top -no_guesses {*}$defines {*}$argv

# registers pair by name and value with the RTL for the equivalence checks
set_design_rules -same_polarity -keep_macros
set_register_policy keep
set_keep_registers
set_reset_inputs rst_n

# the pad ring takes the place of port buffers
set_layout_estimate -no_port_buffers
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

read_sdc -read_dir [file dirname $::env(SDC)] $::env(SDC)

# every pad stays, also those whose input nothing reads before scan stitching
set_dont_touch [get_cells u_pad_*.u_pad]

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

file delete -force $results/synth_stages
synthesize -stages $results/synth_stages

write_netlist $results/synth.v
write_register_record $results/synth_registers.tsv

report_results                    > $reports/synth_results.txt
report_cell_usage -flat           > $reports/synth_cells.txt
report_estimate -path_count 4     > $reports/synth_estimate.txt
report_checks -path_count 20      > $reports/synth_paths.txt
report_check_types -violators     > $reports/synth_electrical.txt
report_memories                   > $reports/synth_memories.txt
report_self_check                 > $reports/synth_self_check.txt
