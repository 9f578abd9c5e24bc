# ===========================================================================
# supply_straps.tcl  Metal-only strap and via patch on release 1.2
# ===========================================================================

source [file join [file dirname [info script]] .. flow setup.tcl]

set base_dir   [env_or BASE build/zuera_eco]
set report_dir $results/reports
file mkdir $report_dir

read_db $base_dir/6_final.odb
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ---------------------------------------------------------------------------
# Rules
# ---------------------------------------------------------------------------

# Straps are widened only into their own gaps, by as much as leaves the wide
# metal space (0.24 um for lines wider than 0.39 um) plus one grid step.
# A via array needs the cut and an end cap on either side across the bar.
set pin_layer    [$tech findLayer Metal4]
set strap_layer  [$tech findLayer Metal5]
set cut_layer    [$tech findLayer Via4]
set via_rule     [$tech findViaGenerateRule via4Array]
set grid         5
set space        250
set cut          190
set cut_space    290
set end_cap      50
set least_width  [expr {$cut + 2 * $end_cap}]

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {min($ax1, $bx1) > max($ax0, $bx0) && min($ay1, $by1) > max($ay0, $by0)}
}

proc snap_down {value} {
  expr {int(floor(double($value) / $::grid)) * $::grid}
}

# ---------------------------------------------------------------------------
# Shapes on the strap layer and vias on the bars
# ---------------------------------------------------------------------------

set straps [dict create]
set vias   [dict create]
set metal5 {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$box isVia]} {
          set via [$box getBlockVia]
          set bottom [expr {$via eq "NULL" ? [[$box getTechVia] getBottomLayer] : [$via getBottomLayer]}]
          if {[$bottom getName] eq [$pin_layer getName]} {
            dict lappend vias $name $rect
          }
          if {[$bottom getName] eq [$strap_layer getName] || [$bottom getName] eq [$pin_layer getName]} {
            lappend metal5 [list $name $rect]
          }
        } elseif {[$box getTechLayer] eq $strap_layer} {
          dict lappend straps $name $rect
          lappend metal5 [list $name $rect]
        }
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      if {[$strap_layer getName] ni $layers} {
        continue
      }
    } elseif {[$shape getTechLayer] ne $strap_layer} {
      continue
    }
    lappend metal5 [list $name [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
  }
}

# ---------------------------------------------------------------------------
# Bars without a via and the straps that reach them
# ---------------------------------------------------------------------------

# The macros stand upright, so their bars run east-west and a strap can
# only grow north or south onto a bar that its edge already crosses.
set widen [dict create]
set report [open $report_dir/supply_straps.tsv w]
puts $report [join {instance pin net bar_from_um bar_to_um action overlap_um reason} "\t"]
set joined 0
set left 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set transform [$inst getTransform]
  set bounds [$inst getBBox]
  set inside [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]
  set nearby {}
  foreach entry $metal5 {
    if {[overlap [lindex $entry 1] $inside]} {
      lappend nearby $entry
    }
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [[$inst findITerm [$mterm getName]] getNet]
    set name [$net getName]
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[$geometry getTechLayer] ne $pin_layer} {
          continue
        }
        set rect [$geometry getBox]
        $transform apply $rect
        set bar [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        lassign $bar bx0 by0 bx1 by1
        set done 0
        foreach box [expr {[dict exists $vias $name] ? [dict get $vias $name] : {}}] {
          if {[overlap $box $bar]} {
            set done 1
            break
          }
        }
        if {$done} {
          continue
        }
        set line [list [$inst getName] [$mterm getName] $name [microns $by0] [microns $by1]]
        if {$bx1 - $bx0 < $by1 - $by0} {
          puts $report [join [concat $line {left 0 "bar runs north-south"}] "\t"]
          incr left
          continue
        }

        # the strap of the net whose edge lies on the bar
        set found ""
        foreach box [expr {[dict exists $straps $name] ? [dict get $straps $name] : {}}] {
          lassign $box sx0 sy0 sx1 sy1
          if {![overlap $box $inside] || $sx0 > $bx0 || $sx1 < $bx1} {
            continue
          }
          if {$sy1 > $by0 && $sy1 < $by1 && $sy0 <= $by0} {
            set found [list $box north]
          } elseif {$sy0 > $by0 && $sy0 < $by1 && $sy1 >= $by1} {
            set found [list $box south]
          }
        }
        if {$found eq ""} {
          puts $report [join [concat $line {left 0 "no strap of its net has an edge on it"}] "\t"]
          incr left
          continue
        }
        lassign $found strap side
        lassign $strap sx0 sy0 sx1 sy1

        # nearest other shape on the strap layer across the gap
        set limit [expr {$side eq "north" ? $by1 : $by0}]
        foreach entry $nearby {
          lassign $entry owner box
          lassign $box ox0 oy0 ox1 oy1
          if {$box eq $strap || $ox1 <= $bx0 || $ox0 >= $bx1} {
            continue
          }
          if {$side eq "north" && $oy0 >= $sy1} {
            set limit [expr {min($limit, $oy0 - $space)}]
          } elseif {$side eq "south" && $oy1 <= $sy0} {
            set limit [expr {max($limit, $oy1 + $space)}]
          }
        }
        if {$side eq "north"} {
          set edge [snap_down $limit]
          set width [expr {$edge - $by0}]
        } else {
          set edge [expr {-[snap_down [expr {-$limit}]]}]
          set width [expr {$by1 - $edge}]
        }
        if {$width < $least_width} {
          puts $report [join [concat $line [list left [microns $width] "gap across leaves too little for a via"]] "\t"]
          incr left
          continue
        }
        dict lappend widen [list $name $strap $side] [list $bar $edge]
        puts $report [join [concat $line [list widened [microns $width] ""]] "\t"]
        incr joined
      }
    }
  }
}
close $report

# ---------------------------------------------------------------------------
# Strap extensions and via arrays
# ---------------------------------------------------------------------------

# One extension per strap edge covers every bar that it serves, and each bar
# gets one via array across the part of it that the widened strap covers.
set via_masters [dict create]
proc via_master {width height} {
  set columns [expr {($width - 2 * $::end_cap - $::cut) / ($::cut + $::cut_space) + 1}]
  set rows    [expr {($height - 2 * $::end_cap - $::cut) / ($::cut + $::cut_space) + 1}]
  set array_x [expr {$columns * $::cut + ($columns - 1) * $::cut_space}]
  set array_y [expr {$rows * $::cut + ($rows - 1) * $::cut_space}]
  set enclose_x [expr {($width - $array_x) / 2}]
  set enclose_y [expr {($height - $array_y) / 2}]
  set name "strap_via4_${width}_${height}_${rows}_${columns}"
  if {[dict exists $::via_masters $name]} {
    return [dict get $::via_masters $name]
  }
  set via [odb::dbVia_create $::block $name]
  set params [$via getViaParams]
  $params setBottomLayer $::pin_layer
  $params setCutLayer $::cut_layer
  $params setTopLayer $::strap_layer
  $params setXCutSize $::cut
  $params setYCutSize $::cut
  $params setXCutSpacing $::cut_space
  $params setYCutSpacing $::cut_space
  $params setNumCutRows $rows
  $params setNumCutCols $columns
  $params setXBottomEnclosure $enclose_x
  $params setYBottomEnclosure $enclose_y
  $params setXTopEnclosure $enclose_x
  $params setYTopEnclosure $enclose_y
  $via setViaParams $params
  $via setViaGenerateRule $::via_rule
  dict set ::via_masters $name $via
  return $via
}

set extensions 0
set arrays 0
set cuts 0
dict for {key served} $widen {
  lassign $key name strap side
  lassign $strap sx0 sy0 sx1 sy1
  set swire [odb::dbSWire_create [$block findNet $name] ROUTED]
  set x0 $sx1
  set x1 $sx0
  set edge [expr {$side eq "north" ? $sy1 + 1000000 : $sy0 - 1000000}]
  foreach item $served {
    lassign $item bar bar_edge
    lassign $bar bx0 by0 bx1 by1
    set x0 [expr {min($x0, $bx0)}]
    set x1 [expr {max($x1, $bx1)}]
    set edge [expr {$side eq "north" ? min($edge, $bar_edge) : max($edge, $bar_edge)}]
  }
  if {$side eq "north"} {
    odb::dbSBox_create $swire $strap_layer $x0 $sy1 $x1 $edge STRIPE
  } else {
    odb::dbSBox_create $swire $strap_layer $x0 $edge $x1 $sy0 STRIPE
  }
  incr extensions

  foreach item $served {
    lassign $item bar
    lassign $bar bx0 by0 bx1 by1
    if {$side eq "north"} {
      set low $by0
      set high $edge
    } else {
      set low $edge
      set high $by1
    }
    # the array's centre on the manufacturing grid, its box inside both shapes
    set centre_x [snap_down [expr {($bx0 + $bx1) / 2}]]
    set centre_y [snap_down [expr {($low + $high) / 2}]]
    set width  [expr {2 * min($centre_x - $bx0, $bx1 - $centre_x)}]
    set height [expr {2 * min($centre_y - $low, $high - $centre_y)}]
    set via [via_master $width $height]
    odb::dbSBox_create $swire $via $centre_x $centre_y STRIPE
    set params [$via getViaParams]
    incr arrays
    incr cuts [expr {[$params getNumCutRows] * [$params getNumCutCols]}]
  }
}

puts "supply_straps: $joined bars joined by $extensions strap extensions, $arrays via arrays, $cuts cuts"
puts "supply_straps: $left bars without a via left, reasons in $report_dir/supply_straps.tsv"
if {$joined == 0} {
  error "supply_straps: no bar joined"
}

write_db  $results/5_eco.odb
write_def $results/5_eco.def
