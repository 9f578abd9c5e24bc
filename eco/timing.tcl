# ===========================================================================
# timing.tcl  Scene and output link port slacks of a final layout
# ===========================================================================

source [file join [file dirname [info script]] .. flow setup.tcl]

set layout [env_or LAYOUT ""]
set label  [env_or LABEL [file tail [file dirname $layout]]]
if {$layout eq ""} {
  error "timing: LAYOUT names no database"
}

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $layout.odb
read_sdc $sdc_file
set_timing_derate -early 0.95
set_timing_derate -late 1.05
load_scenes
read_spef $layout.spef

report_scenes $label
foreach port [get_ports {lnk_out_valid lnk_out_sop lnk_out_data[*]}] {
  set setup [find_timing_paths -to $port -path_delay max -scene func_slow]
  set hold  [find_timing_paths -to $port -path_delay min -scene func_fast]
  puts [format "%s: %-18s setup %7.3f ns at func_slow  hold %7.3f ns at func_fast" $label [get_full_name $port] \
    [get_property $setup slack] [get_property $hold slack]]
}
