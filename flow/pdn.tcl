# ===========================================================================
# pdn.tcl  Core ring, top-metal grid and SRAM grids
# ===========================================================================

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------

add_global_connection -net VDD   -pin_pattern {^VDD$}       -power
add_global_connection -net VSS   -pin_pattern {^VSS$}       -ground
add_global_connection -net VDD   -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD   -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS   -pin_pattern {^VSS!$}      -ground
add_global_connection -net VDD   -pin_pattern {^vdd$}       -power
add_global_connection -net VSS   -pin_pattern {^vss$}       -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$}     -power
add_global_connection -net IOVSS -pin_pattern {^iovss$}     -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------

# The ring is strapped to the core supply pins of every pad. Only the five
# core supply pairs (two east, one north, two south) bring current in, and
# the pad ring's own rails join the other pads to them.
# The two rings stand 5 um apart, the kit's space beside a TopMetal2 line
# wider than 5 um over a run of more than 50 um (rule TM2.bR).
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} \
  -widths 12.0 -spacings 5.0 -core_offsets 5.0 \
  -connect_to_pads

# Rails end with their rows, so none crosses the monitor keep-out.
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 8.0 -pitch 50.0 -offset 20.0 \
  -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 8.0 -pitch 50.0 -offset 20.0 \
  -extend_to_core_ring

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# ---------------------------------------------------------------------------
# SRAM grids
# ---------------------------------------------------------------------------

# The macros stand upright, so their Metal4 supply bars run east-west. Each
# Metal5 strap lies along one pair of bars: the bars of the two array halves
# are offset by part of a pitch, and a strap covers both.
define_pdn_grid -name counter_grid -macro -cells $counter_macro \
  -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid counter_grid -layer Metal5 -width 6.0 -spacing 2.84 \
  -pitch 17.68 -offset 4.745 -starts_with POWER
add_pdn_connect -grid counter_grid -layers {Metal4 Metal5}
add_pdn_connect -grid counter_grid -layers {Metal5 TopMetal1}

# A list memory's bars run at a pitch of 11.24 um in each half of its array,
# but the halves are shifted against each other by 2.41 um, and straps of
# 5.1 um set on one half's bars met the other half's by 0.19 um, too little
# for a via. A level may give narrower straps, width, spacing and offset,
# that overlap the bars of both halves.
set list_straps {5.1 0.52 1.9}
if {[info exists list_grid_straps]} {
  set list_straps $list_grid_straps
}
lassign $list_straps strap_width strap_spacing strap_offset
define_pdn_grid -name list_grid -macro -cells $list_macro \
  -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid list_grid -layer Metal5 -width $strap_width -spacing $strap_spacing \
  -pitch 11.24 -offset $strap_offset -starts_with POWER
add_pdn_connect -grid list_grid -layers {Metal4 Metal5}
add_pdn_connect -grid list_grid -layers {Metal5 TopMetal1}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS
