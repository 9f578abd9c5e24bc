# ===========================================================================
# capture_timing.tcl  Scan capture setup or hold at one corner
# ===========================================================================

# Reads the extracted parasitics of the given corner, which the view step
# writes from the final DEF by the sign-off's own extraction with the
# capacitance scaled per corner. The layout stage's SPEF holds a single
# corner and loads the pad nets, so it is read here only when SPEF names it.

proc capture_fail {reason} {
  puts "CAPTURE FAIL  $reason"
  exit 1
}

foreach name {DB LIBS SPEF SDC CORNER OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    capture_fail "$name is not set"
  }
}

set corner $::env(CORNER)
switch -- $corner {
  slow    { set side setup; set delay max }
  fast    { set side hold;  set delay min }
  default { capture_fail "unknown corner $corner, expected slow or fast" }
}

foreach file [list $::env(DB) $::env(SPEF) $::env(SDC) {*}$::env(LIBS)] {
  if {![file isfile $file] || [file size $file] == 0} {
    capture_fail "$file is missing or empty, $corner corner"
  }
}

# ---------------------------------------------------------------------------
# Design, constraints and parasitics
# ---------------------------------------------------------------------------

foreach lib $::env(LIBS) {
  read_liberty $lib
}
if {[catch {read_db $::env(DB)} db_error]} {
  capture_fail "$::env(DB) does not read: $db_error"
}

# Every warning while the constraints are read is a fault, since a pattern
# that matches nothing leaves a port or an exception out silently.
utl::teeStringBegin
set sdc_status [catch {read_sdc $::env(SDC)} sdc_error]
set sdc_text [utl::teeStringEnd]
if {$sdc_status} {
  capture_fail "$::env(SDC) does not read: $sdc_error"
}
if {[regexp -nocase -line {^.*(warning|error).*$} $sdc_text sdc_line]} {
  capture_fail "$::env(SDC): $sdc_line"
}

if {![llength [all_clocks]]} {
  capture_fail "$::env(SDC) defines no clock"
}
set_propagated_clock [all_clocks]
if {[catch {read_spef $::env(SPEF)} spef_error]} {
  capture_fail "$::env(SPEF) does not read: $spef_error"
}
puts "capture_timing: $corner corner, $side, parasitics from $::env(SPEF)"

# ---------------------------------------------------------------------------
# Unconstrained endpoints
# ---------------------------------------------------------------------------

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained_text [sta::redirect_string_end]
if {[regexp {([0-9]+) unconstrained endpoint} $unconstrained_text -> unconstrained_count]} {
  puts [join [lrange [split $unconstrained_text "\n"] 0 20] "\n"]
  capture_fail "$unconstrained_count unconstrained endpoints, $corner corner"
}

# ---------------------------------------------------------------------------
# Worst paths
# ---------------------------------------------------------------------------

set ends [find_timing_paths -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
set ends [lsort -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : [$a slack] > [$b slack]}}}} $ends]
if {![llength $ends]} {
  capture_fail "no $side path is timed, $corner corner"
}
set worst_ends [lrange $ends 0 9]

sta::redirect_file_begin $::env(OUT)
foreach end $worst_ends {
  report_checks -path_delay $delay -from [get_property $end startpoint] -to [get_property $end endpoint] \
    -fields {slew cap} -format full_clock_expanded -digits 3
}
sta::redirect_file_end

proc ns {seconds} {
  return [format %.3f [expr {$seconds * 1e9}]]
}

# clock arrival in ns at the launching register or memory, none at a port
proc launch_arrival {start delay} {
  set inst [get_cells -quiet -of_objects $start]
  if {$inst eq ""} {
    return ""
  }
  set arrival ""
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {[get_property $pin clocks] eq ""} {
      continue
    }
    set value [get_property $pin arrival_${delay}_rise]
    if {$arrival eq "" || ($delay eq "max" ? $value > $arrival : $value < $arrival)} {
      set arrival $value
    }
  }
  return $arrival
}

puts ""
puts [format "%-8s %-8s %-8s  %s" slack launch capture "startpoint -> endpoint"]
foreach end $worst_ends {
  set start   [get_property $end startpoint]
  set launch  [launch_arrival $start $delay]
  if {$launch eq ""} {
    set launch port
  } else {
    set launch [format %.3f $launch]
  }
  puts [format "%-8s %-8s %-8s  %s -> %s" [ns [$end slack]] $launch [ns [$end target_clk_arrival]] \
          [get_full_name $start] [get_full_name [get_property $end endpoint]]]
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

set worst_slack [[lindex $worst_ends 0] slack]
set worst [ns $worst_slack]
puts ""
if {$worst_slack < 0} {
  puts "CAPTURE FAIL  worst $side slack $worst ns, $corner corner, see $::env(OUT)"
  exit 1
}
puts "CAPTURE PASS  worst $side slack $worst ns, $corner corner"
