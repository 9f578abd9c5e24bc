# ===========================================================================
# floorplan.tcl  Outline, pad ring, macros, keep-out and scan flops
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]
load_design netlist

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Utilization of the fixed outline
# ---------------------------------------------------------------------------

# The lanes are counted by their counter memories, two to a lane.
set cell_area  0.0
set macro_area 0.0
array set lane_memories {}
set list_memories {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  switch -glob -- [$master getType] {
    CORE*   { set cell_area  [expr {$cell_area + $area}] }
    BLOCK*  { set macro_area [expr {$macro_area + $area}] }
  }
  if {[$master getName] eq $counter_macro} {
    if {![regexp {lane\D*([0-9]+)} [$inst getName] -> lane]} {
      error "floorplan: counter memory [$inst getName] names no lane"
    }
    lappend lane_memories($lane) [$inst getName]
  } elseif {[$master getName] eq $list_macro} {
    lappend list_memories [$inst getName]
  }
}
set lanes [lsort -integer [array names lane_memories]]
set lane_count [llength $lanes]
foreach lane $lanes {
  if {[llength $lane_memories($lane)] != 2} {
    error "floorplan: lane $lane has [llength $lane_memories($lane)] counter memories, two expected"
  }
}
if {$lanes ni {{0 1} {0 1 2 3}} || [llength $list_memories] != 2} {
  error "floorplan: expected lanes 0 to 1 or 0 to 3 and two list memories,\
    found lanes {$lanes} and [llength $list_memories] list memories"
}
puts "floorplan: $lane_count lanes, [expr {2 * $lane_count + 2}] macros"
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, utilization %.1f%% of the fixed core" \
  $cell_area $macro_area [expr {100.0 * $utilization}]]

# A larger netlist keeps the frozen outline only up to the ceiling. Scan, the
# clock tree and repairs add about six points after this count.
if {$utilization > $utilization_ceiling} {
  puts [format "floorplan: the netlist fills %.1f%% of the fixed %.2f x %.2f um core, over the\
    ceiling of %.0f%%. The outline is frozen, so the netlist must shrink or the outline be\
    derived again." [expr {100.0 * $utilization}] $core_width $core_height \
    [expr {100.0 * $utilization_ceiling}]]
  exit 1
}

# ---------------------------------------------------------------------------
# Core outline
# ---------------------------------------------------------------------------

set counter_master [[ord::get_db] findMaster $counter_macro]
set list_master    [[ord::get_db] findMaster $list_macro]
set counter_long   [microns [$counter_master getWidth]]
set counter_short  [microns [$counter_master getHeight]]
set list_long      [microns [$list_master getWidth]]
set list_short     [microns [$list_master getHeight]]

# Height stack at four lanes: south strip, lower lanes, middle strip, upper
# lanes and the keep-out above the upper-east lane, with a halo at each macro
# end that faces a strip or the keep-out. At two lanes: south strip, lane 0,
# middle strip, lane 1 and north strip, with the keep-out east of lane 1.
if {$lane_count == 4} {
  set stack_fixed [expr {$south_strip + 2 * $counter_long + 3 * $macro_halo + $middle_strip}]
  if {$core_height < $stack_fixed + $keepout_fraction * $core_width} {
    error "floorplan: the fixed core height $core_height um does not hold the macro stack and keep-out"
  }
} else {
  set stack_fixed [expr {$south_strip + 2 * $counter_long + 2 * $macro_halo + $middle_strip + $north_strip}]
  if {$core_height < $stack_fixed} {
    error "floorplan: the fixed core height $core_height um does not hold the two lanes and the middle strip"
  }
}

set site_width 0.48
set row_height 3.78
if {abs(round($core_width / $site_width) * $site_width - $core_width) > 0.001
    || abs(round($core_height / $row_height) * $row_height - $core_height) > 0.001} {
  error "floorplan: the fixed core $core_width x $core_height um is off the site and row grid"
}

# The core corner lies on the site and row grid, which the 0.48 um and
# 0.42 um track pitches divide, so tracks, rows and cell pins share one grid.
set io_offset   140.0
set pad_length  180.0
set core_margin [expr {$io_offset + $pad_length + $pad_to_core}]
set core_x0 [expr {floor($core_margin / $site_width) * $site_width}]
set core_y0 [expr {floor($core_margin / $row_height) * $row_height}]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1  $die_width
set die_y1  $die_height
if {$die_x1 < $core_x1 + $core_margin || $die_y1 < $core_y1 + $core_margin} {
  error "floorplan: the fixed die $die_width x $die_height um leaves no room for the pad ring"
}

initialize_floorplan \
  -die_area  [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
  -site CoreSite
make_core_tracks

puts [format "floorplan: core %.2f x %.2f um (aspect %.3f), die %.0f x %.0f um" \
  $core_width $core_height [expr {$core_height / $core_width}] $die_x1 $die_y1]

# ---------------------------------------------------------------------------
# Pad ring
# ---------------------------------------------------------------------------

# The top names each pad u_pad_<side>_<port> and lists every side in
# placement order: west and east from south to north, north and south from
# west to east. That order is read from the top's source.
set source_file [open $top_rtl]
set pad_order [regexp -all -inline {\mu_pad_[nesw]_\w+(?=\s*\()} [read $source_file]]
close $source_file

array set pad_cells {}
foreach inst [$block getInsts] {
  if {[string match PAD* [[$inst getMaster] getType]]} {
    set pad_cells([lindex [split [$inst getName] .] 0]) [$inst getName]
  }
}
array set pads {n {} e {} s {} w {}}
foreach pad $pad_order {
  if {![info exists pad_cells($pad)]} {
    error "floorplan: pad $pad of the top has no cell in the netlist"
  }
  lappend pads([string index $pad 6]) $pad_cells($pad)
  unset pad_cells($pad)
}
if {[array size pad_cells] > 0} {
  error "floorplan: pads missing from the top's order: [array names pad_cells]"
}
set pad_count 0
foreach side {n e s w} {
  incr pad_count [llength $pads($side)]
}
puts "floorplan: pads north [llength $pads(n)] east [llength $pads(e)]\
  south [llength $pads(s)] west [llength $pads(w)]"
if {$pad_count != 64} {
  error "floorplan: $pad_count pads found, 64 expected"
}

# Each side's pads must fit between its corner cells.
set pad_width 80.0
foreach side {n e s w} {
  set side_length [expr {($side in {n s} ? $die_x1 : $die_y1) - 2 * ($io_offset + $pad_length)}]
  set pads_length [expr {[llength $pads($side)] * $pad_width}]
  if {$pads_length > $side_length} {
    error "floorplan: the $side side's [llength $pads($side)] pads need $pads_length um of $side_length um"
  }
  puts [format "floorplan: side %s holds %d pads in %.0f of %.0f um" \
    $side [llength $pads($side)] $pads_length $side_length]
}

add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

make_fake_io_site -name pad_corner_site -width $pad_length -height $pad_length
make_io_sites \
  -horizontal_site sg13g2_ioSite \
  -vertical_site sg13g2_ioSite \
  -corner_site pad_corner_site \
  -offset $io_offset

# Pads are spread evenly, so no supply pad abuts another pad where the side
# has room.
place_pads -row IO_NORTH -mode uniform $pads(n)
place_pads -row IO_EAST  -mode uniform $pads(e)
place_pads -row IO_SOUTH -mode uniform $pads(s)
place_pads -row IO_WEST  -mode uniform $pads(w)

# A side too short for an even spread is left abutted. There each supply pad
# is set off its neighbours by the narrowest I/O filler, because the kit's
# supply pads break its rules against another pad, inside cells that the
# sign-off reads as black boxes. The pads keep their order along the side.
set supply_masters {sg13g2_IOPadVdd sg13g2_IOPadVss sg13g2_IOPadIOVdd sg13g2_IOPadIOVss}
set supply_gap     1.0
foreach {side row} {n IO_NORTH e IO_EAST s IO_SOUTH w IO_WEST} {
  set placed {}
  foreach name $pads($side) {
    set inst [$block findInst $name]
    set box  [$inst getBBox]
    set start [microns [expr {$side in {n s} ? [$box xMin] : [$box yMin]}]]
    set supply [expr {[[$inst getMaster] getName] in $supply_masters}]
    lappend placed [list $start $name $supply]
  }
  set placed [lsort -real -index 0 $placed]

  set crowded 0
  for {set index 1} {$index < [llength $placed]} {incr index} {
    lassign [lindex $placed [expr {$index - 1}]] previous_start - previous_supply
    lassign [lindex $placed $index] start - supply
    if {($supply || $previous_supply) && $start - $previous_start < $pad_width + $supply_gap - 0.001} {
      set crowded 1
    }
  }
  if {!$crowded} {
    continue
  }

  foreach entry $placed {
    [$block findInst [lindex $entry 1]] setPlacementStatus PLACED
  }
  set offset [lindex $placed 0 0]
  set previous_supply 0
  foreach entry $placed {
    lassign $entry - name supply
    if {$offset > [lindex $placed 0 0] && ($supply || $previous_supply)} {
      set offset [expr {$offset + $supply_gap}]
    }
    place_pad -row $row -location $offset $name
    set offset [expr {$offset + $pad_width}]
    set previous_supply $supply
  }
  set side_end [expr {($side in {n s} ? $die_x1 : $die_y1) - $io_offset - $pad_length}]
  if {$offset > $side_end + 0.001} {
    error "floorplan: the $side side's pads with gaps beside the supply pads end at $offset um, past $side_end um"
  }
  puts [format "floorplan: side %s abutted, supply pads set off by %.1f um, pads end at %.1f of %.1f um" \
    $side $supply_gap $offset $side_end]
}

place_corners sg13g2_Corner
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
                sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment

# Bond pads sit outside each pad, centred on its 80 um width.
place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} \
  [concat $pads(n) $pads(e) $pads(s) $pads(w)]
remove_io_rows

# Signal ports are labelled on the bond pads' Metal5, which the bond pad
# holds as well as its top metal, so that no signal pin lies above the
# signal layers. Supply ports stay on TopMetal2.
set port_layer [[ord::get_db_tech] findLayer Metal5]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    odb::dbBPin_destroy $bpin
  }
  if {![llength $boxes]} {
    error "floorplan: port [$bterm getName] has no pin at a bond pad"
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach box $boxes {
    odb::dbBox_create $bpin $port_layer {*}$box
  }
  $bpin setPlacementStatus FIRM
}

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

# R90 turns the pin edge east and R270 turns it west, so each lane's pair
# faces its channel and the list pair faces the channel between them.
proc place_macro {name x y orient} {
  set x [expr {$::core_x0 + round($x / $::site_width) * $::site_width}]
  set y [expr {$::core_y0 + round($y / 0.42) * 0.42}]
  place_inst -name $name -location [list $x $y] -orientation $orient -status FIRM
}

set counter_pitch [expr {ceil($counter_short / $site_width) * $site_width}]
set list_pitch    [expr {ceil($list_short / $site_width) * $site_width}]
set keepout_side  [expr {floor($keepout_fraction * $core_width / $site_width) * $site_width}]
set unit_list [lsearch -inline -glob $list_memories *unit*]
set cell_list [lsearch -inline -glob -not $list_memories *unit*]

if {$lane_count == 4} {
  # Columns from west to east: lane memory 0, lane channel, lane memory 1, the
  # list memories across the spine, then the same for the east lanes. Lane
  # memory 1 and the list memory beside it stand back to back, without a halo.
  # Both wells reach the back edges and sign-off reads them as different nets,
  # so each such pair is kept the NW.b1 space apart. The rows cut for the halos
  # keep that gap free of cells.
  set counter_back  [expr {ceil(($counter_short + $macro_back_gap) / $site_width) * $site_width}]
  set list_back     [expr {ceil(($list_short + $macro_back_gap) / $site_width) * $site_width}]
  set channels [expr {$core_width - 3 * $counter_pitch - $counter_back - $list_pitch - $list_back \
                      - 6 * $macro_halo}]
  set lane_channel  [expr {floor($lane_channel_share * $channels / $site_width) * $site_width}]
  set spine_channel [expr {$channels - 2 * $lane_channel}]

  set column_west_0 0.0
  set column_west_1 [expr {$counter_pitch + 2 * $macro_halo + $lane_channel}]
  set column_list_0 [expr {$column_west_1 + $counter_back}]
  set column_list_1 [expr {$column_list_0 + $list_pitch + 2 * $macro_halo + $spine_channel}]
  set column_east_0 [expr {$column_list_1 + $list_back}]
  set column_east_1 [expr {$core_width - $counter_pitch}]

  # Rows: lower lanes on the south strip, upper lanes above the middle strip.
  # Height left over beyond the stack widens the middle strip.
  set strip_height  [expr {$core_height - $keepout_side - $stack_fixed + $middle_strip}]
  set row_lower [expr {$south_strip}]
  set row_upper [expr {$south_strip + $counter_long + 2 * $macro_halo + $strip_height}]

  puts [format "floorplan: lane channel %.2f um, spine channel %.2f um, middle strip %.2f um" \
    $lane_channel $spine_channel $strip_height]

  foreach lane {0 1 2 3} {
    lassign [lsort $lane_memories($lane)] memory_0 memory_1
    set y [expr {$lane % 2 == 0 ? $row_lower : $row_upper}]
    if {$lane < 2} {
      place_macro $memory_0 $column_west_0 $y R90
      place_macro $memory_1 $column_west_1 $y R270
    } else {
      place_macro $memory_0 $column_east_0 $y R90
      place_macro $memory_1 $column_east_1 $y R270
    }
  }
  if {$row_upper + $list_long + $macro_halo > $core_height} {
    error "floorplan: the list memories do not fit above the middle strip"
  }
  place_macro $unit_list $column_list_0 $row_upper R90
  place_macro $cell_list $column_list_1 $row_upper R270
} else {
  # Columns from west to east: lane memory 0, lane channel, lane memory 1,
  # centre channel, unit list, list channel and cell list. Both lanes use the
  # same columns, lane 0 on the south strip and lane 1 on the north strip, so
  # the lane channel runs the full height and opens onto the middle strip,
  # which the west link pads and the centre reach. The lists stand on the
  # south strip below the east half of the middle strip, clear of the
  # keep-out, and the centre channel keeps them off the lanes' column.
  set channels [expr {$core_width - 2 * $counter_pitch - 2 * $list_pitch - 6 * $macro_halo}]
  set lane_channel   [expr {floor($lane_channel_share * $channels / $site_width) * $site_width}]
  set centre_channel [expr {floor($centre_channel_share * $channels / $site_width) * $site_width}]
  set list_channel   [expr {$channels - $lane_channel - $centre_channel}]

  set column_lane_0 0.0
  set column_lane_1 [expr {$counter_pitch + 2 * $macro_halo + $lane_channel}]
  set column_unit   [expr {$column_lane_1 + $counter_pitch + 2 * $macro_halo + $centre_channel}]
  set column_cell   [expr {$core_width - $list_pitch}]

  # The upper lane ends on the north strip, on the 0.42 um grid below it.
  set row_lower $south_strip
  set row_upper [expr {floor(($core_height - $north_strip - $counter_long) / 0.42) * 0.42}]
  set strip_height [expr {$row_upper - $row_lower - $counter_long - 2 * $macro_halo}]
  if {$strip_height < $middle_strip} {
    error "floorplan: the middle strip of [format %.2f $strip_height] um is under $middle_strip um"
  }
  if {$row_lower + $list_long + $macro_halo > $core_height - $keepout_side
      || $column_lane_1 + $counter_pitch + $macro_halo > $core_width - $keepout_side} {
    error "floorplan: the lists or the upper lane reach the keep-out"
  }

  puts [format "floorplan: lane channel %.2f um, centre channel %.2f um, list channel %.2f um,\
    middle strip %.2f um" $lane_channel $centre_channel $list_channel $strip_height]

  foreach lane $lanes {
    lassign [lsort $lane_memories($lane)] memory_0 memory_1
    set y [expr {$lane == 0 ? $row_lower : $row_upper}]
    place_macro $memory_0 $column_lane_0 $y R90
    place_macro $memory_1 $column_lane_1 $y R270
  }
  place_macro $unit_list $column_unit $row_lower R90
  place_macro $cell_list $column_cell $row_lower R270
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# ---------------------------------------------------------------------------
# Monitor keep-out
# ---------------------------------------------------------------------------

set keepout_x0 [expr {$core_x1 - $keepout_side}]
set keepout_y0 [expr {$core_y1 - $keepout_side}]
set keepout_x1 $core_x1
set keepout_y1 $core_y1

odb::dbBlockage_create $block [um $keepout_x0] [um $keepout_y0] [um $keepout_x1] [um $keepout_y1]
foreach layer_name $keepout_layers {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  odb::dbObstruction_create $block $layer \
    [um $keepout_x0] [um $keepout_y0] [um $keepout_x1] [um $keepout_y1]
}

# Rows are shortened at the keep-out, so that no Metal1 rail enters it.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [um $keepout_y0] || [$box xMax] <= [um $keepout_x0]} {
    continue
  }
  set site    [$row getSite]
  set sites   [expr {([um $keepout_x0] - [$box xMin]) / [$site getWidth]}]
  set name    [$row getName]
  set origin  [$row getOrigin]
  set orient  [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] \
      $orient HORIZONTAL $sites [$site getWidth]
  }
}

# ---------------------------------------------------------------------------
# Scan flops
# ---------------------------------------------------------------------------

# Flops are swapped by database edits before the grid exists; the core-side
# net of the scan_en pad drives every scan enable.
proc pad_core_net {port pin} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    set pad_pin [[$iterm getInst] findITerm $pin]
    if {$pad_pin ne "NULL" && [$pad_pin getNet] ne "NULL"} {
      return [$pad_pin getNet]
    }
  }
  error "floorplan: no $pin net behind port $port"
}
set scan_enable [pad_core_net scan_en p2c]

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^sg13g2_dfrbp(q?)_([12])$} $master_name -> q_only drive]} {
    continue
  }
  set scan_master [[ord::get_db] findMaster sg13g2_sdfrbp${q_only}_$drive]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  incr swapped
}
puts "floorplan: $swapped flops swapped to scan flops"

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

source [file join $flow_dir pdn.tcl]

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match CORE* [$master getType]] || [string match BLOCK* [$master getType]]} {
    set placed_area [expr {$placed_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
puts [format "floorplan: utilization %.1f%% as synthesized, %.1f%% with scan flops" \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
  [expr {100.0 * $placed_area / ($core_width * $core_height)}]]

write_stage 2_floorplan
