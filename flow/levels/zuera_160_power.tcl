# ===========================================================================
# zuera_160_power.tcl  Power recovery layout of the 160 MHz grade
# ===========================================================================

# The settings below add to those of the grade (zuera_160.tcl), whose die,
# pad ring, floorplan and tree settings stay.

# Trunk delay behind the gates: each gate on the core and link clocks'
# trunks takes its clock from the earliest trunk net with room and gets its
# delay back from delay cells behind its output; the trunks' buffers are
# sized to their loads.
set gate_side_delay      1
set gate_delay_tolerance 0.05                ;# ns, clock at a gate's first load against the tree builder's
set gate_tap_reach       400.0               ;# um, gate to the nearest cell of its new trunk net
set free_buffer_slew     0.15                ;# ns, slow corner, at the loads of a trunk buffer
set free_branch_delay    0                   ;# free branches keep the early clock; their paths get hold repair
# The link receiver's captures of lnk_in_valid and lnk_in_sop are port
# registers, held to 0.5 ns of skew with the slot words behind the gates.
set free_branch_kept     {u_core.u_link_rx.beat_*}

# The output link's registers and the output clock stop stand beside the
# output pads with the transmitter's gate, so the link clock's trunk and the
# forwarded clock stay in the middle strip.
set box_additions {link_east_sinks {u_core.u_link_tx.* u_core.u_out_clock_stop.*}}

# The detailed routes are repaired to a margin under the antenna limits, so
# that the stricter deck's worst gate stays at or under 180 of 200.
set antenna_route_margin 12                  ;# percent under each limit

# The ECO stage's setup repair on the corner-scaled wires ends about 0.02 ns
# above sign-off's own figure, so it repairs to 0.15 ns for sign-off's aim
# of 0.10 ns.
set eco_setup_margin     0.15                ;# ns, slow corner, 1.12 times the extracted capacitance
