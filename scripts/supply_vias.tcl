# ===========================================================================
# supply_vias.tcl  Macro supply bars with a via from the grid
# ===========================================================================

foreach name {DB OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "supply_vias: $name is not set"
  }
}
if {![file readable $::env(DB)]} {
  error "supply_vias: DB $::env(DB) cannot be read"
}
set pin_layer  [expr {[info exists ::env(PIN_LAYER)]  ? $::env(PIN_LAYER)  : "Metal4"}]
set grid_layer [expr {[info exists ::env(GRID_LAYER)] ? $::env(GRID_LAYER) : "Metal5"}]

if {[string match *.def $::env(DB)]} {
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  read_def $::env(DB)
} else {
  read_db $::env(DB)
}
set block [ord::get_db_block]

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {min($ax1, $bx1) > max($ax0, $bx0) && min($ay1, $by1) > max($ay0, $by0)}
}

proc widest {boxes rect across} {
  set best 0
  foreach box $boxes {
    lassign $box sx0 sy0 sx1 sy1
    if {![overlap $box [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]]} {
      continue
    }
    if {$across eq "y"} {
      set width [expr {min($sy1, [$rect yMax]) - max($sy0, [$rect yMin])}]
    } else {
      set width [expr {min($sx1, [$rect xMax]) - max($sx0, [$rect xMin])}]
    }
    set best [expr {max($best, $width)}]
  }
  return $best
}

proc microns {value} {
  format %.3f [expr {$value / 1000.0}]
}

# ---------------------------------------------------------------------------
# Vias and straps of each supply net
# ---------------------------------------------------------------------------

# A via counts when its bottom layer is the pin layer and its box meets the
# bar; the grid's via generator draws each array inside the crossing.
set via_boxes [dict create]
set strap_boxes [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  dict set via_boxes $name {}
  dict set strap_boxes $name {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set bottom [[$box getTechVia] getBottomLayer]
        } else {
          set bottom [$via getBottomLayer]
        }
        if {[$bottom getName] eq $pin_layer} {
          dict lappend via_boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      } elseif {[[$box getTechLayer] getName] eq $grid_layer} {
        dict lappend strap_boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# ---------------------------------------------------------------------------
# Bars of each macro
# ---------------------------------------------------------------------------

file mkdir [file dirname $::env(OUT)]
set table [open $::env(OUT) w]
puts $table [join {instance macro pin net bar lef_from_um lef_to_um bar_from_um bar_to_um via strap_overlap_um other_cover_um} "\t"]

set failures 0
set macros 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  incr macros
  set transform [$inst getTransform]
  set bounds [$inst getBBox]
  set inside [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set pin [$mterm getName]
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      puts "supply_vias: [$inst getName]/$pin is on no net"
      incr failures
      continue
    }
    set net_name [$net getName]
    set vias {}
    foreach box [dict get $via_boxes $net_name] {
      if {[overlap $box $inside]} {
        lappend vias $box
      }
    }
    set straps {}
    foreach box [dict get $strap_boxes $net_name] {
      if {[overlap $box $inside]} {
        lappend straps $box
      }
    }
    set others {}
    dict for {other boxes} $strap_boxes {
      if {$other eq $net_name} {
        continue
      }
      foreach box $boxes {
        if {[overlap $box $inside]} {
          lappend others $box
        }
      }
    }
    set bars 0
    set joined 0
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[[$geometry getTechLayer] getName] ne $pin_layer} {
          continue
        }
        set rect [$geometry getBox]
        set lef [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        $transform apply $rect
        set bar [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        incr bars
        set via 0
        foreach box $vias {
          if {[overlap $box $bar]} {
            set via 1
            break
          }
        }
        incr joined $via

        # widest overlap of a strap of the net, and of straps of other nets,
        # across the bar's short side
        set across [expr {[$rect dx] < [$rect dy] ? "x" : "y"}]
        set best [widest $straps $rect $across]
        set cover [widest $others $rect $across]
        # the bar's place in the macro's own frame, along the bars' pitch
        lassign $lef lx0 ly0 lx1 ly1
        if {$across eq "y"} {
          set span [expr {$lx1 - $lx0 < $ly1 - $ly0 ? [list $lx0 $lx1] : [list $ly0 $ly1]}]
          set place [list [$rect yMin] [$rect yMax]]
        } else {
          set span [expr {$lx1 - $lx0 < $ly1 - $ly0 ? [list $lx0 $lx1] : [list $ly0 $ly1]}]
          set place [list [$rect xMin] [$rect xMax]]
        }
        puts $table [join [list [$inst getName] [$master getName] $pin $net_name $bars \
          [microns [lindex $span 0]] [microns [lindex $span 1]] \
          [microns [lindex $place 0]] [microns [lindex $place 1]] $via [microns $best] [microns $cover]] "\t"]
      }
    }
    puts [format "supply_vias: %-55s %-10s %3d of %3d bars with a via" [$inst getName] $pin $joined $bars]
    if {$bars == 0 || $joined == 0} {
      puts "supply_vias: [$inst getName]/$pin does not reach the grid"
      incr failures
    }
  }
}
close $table

if {$macros == 0} {
  puts "supply_vias: no macro in $::env(DB)"
  incr failures
}
if {$failures > 0} {
  puts "SUPPLY VIAS FAIL"
  exit 1
}
puts "SUPPLY VIAS PASS"
