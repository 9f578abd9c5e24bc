# ===========================================================================
# hold_cells.tcl  Pin padded by each hold cell, with its hold slack
# ===========================================================================

foreach name {DB LIBS SDC OUT PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "hold_cells: $name is not set"
  }
}

read_db $::env(DB)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# ---------------------------------------------------------------------------
# Follow each hold cell to the first pin that is not another hold cell
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set out [open $::env(OUT) w]
puts $out "cell\tpin\thold_slack_ns"
set count 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  incr count
  set current $inst
  for {set step 0} {$step < 64} {incr step} {
    set output ""
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set output $iterm
      }
    }
    if {$output eq ""} {
      error "hold_cells: [$current getName] drives nothing"
    }
    set next ""
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lappend loads $iterm
      if {[string match hold* [[$iterm getInst] getName]]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      break
    }
    set current $next
  }
  foreach iterm $loads {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    puts $out "[$inst getName]\t$name\t[get_property [get_pins $name] slack_min]"
  }
}
close $out
puts "hold_cells: $count hold cells in $::env(DB)"
