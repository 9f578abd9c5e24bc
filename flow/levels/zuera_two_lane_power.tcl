# ===========================================================================
# zuera_two_lane_power.tcl  Power and margin layout of the derivative
# ===========================================================================

# The settings below add to those of the derivative (zuera_two_lane.tcl),
# whose die, pad ring, floorplan, boxes and tree settings stay.

# Trunk delay behind the gates, as on the grade's power variant: each gate
# on the core and link clocks' trunks takes its clock from the earliest
# trunk net with room and gets its delay back from delay cells behind its
# output, free branches keep the early clock, and the trunks' buffers are
# sized to their loads. They are sized on placement estimates to 0.14 ns, so
# that the routed wires at 1.12 times their capacitance stay within 0.15 ns.
set gate_side_delay      1
set gate_delay_tolerance 0.05                ;# ns, clock at a gate's first load against the tree builder's
set gate_tap_reach       400.0               ;# um, gate to the driver of its new trunk net
set free_buffer_slew     0.14                ;# ns, slow corner, at the loads of a trunk buffer
set free_branch_delay    0                   ;# free branches keep the early clock; their paths get hold repair
set free_branch_kept     {u_core.u_link_rx.beat_*}

# Gates that seldom open stand in the root gates' column at the centre with
# the others: the entry FIFO's write side and the register file's demand
# gate, closed in full load and x4, and its two record count gates, whose
# trees hold 4 and 28 registers. Beside their registers in the north-east
# they held the core clock's trunk 0.5 mm longer than the centre needs, in
# every workload.
set root_gate_additions  {u_core.u_entry_fifo.u_fifo.u_write_side_gate.* u_core.u_regs.u_demand_gate.*
                          u_core.u_regs.u_records_gate.* u_core.u_regs.u_records_high_gate.*}

# The repairs after routing time each corner on the extracted capacitance
# that sign-off takes there. On release 1.3 the flow read +0.064 ns of hold
# on the plain extraction where sign-off read +0.048 ns at 0.88 times it.
set corner_cap_scale     {1.12 0.88}

# Hold aim of 0.07 ns at the fast corner in both modes. The worst path of
# release 1.3 runs into a counter memory's A_DIN, whose 0.38 ns hold time
# the memory port gate's climb up the tree pays without hold cells. The
# climb now aims higher and passes over full nets, which count against its
# levels, so it may walk six; the ECO stage repairs to a margin over the aim.
set memory_hold_goal     0.15                ;# ns, macro inputs without hold cells
set memory_climb_max     6                   ;# levels walked, passed-over nets included
set memory_climb_skip    1                   ;# a full or far net does not end the climb
set memory_setup_floor   0.0                 ;# ns, slow setup left at the port and its gate's enable
set eco_hold_margin      0.10                ;# ns, fast corner, 0.88 times the extracted capacitance
set eco_hold_floor       0.08                ;# ns, further rounds after the reroute

# The detailed routes are repaired to a margin under the antenna limits, so
# that the stricter deck's worst gate stays at or under 180 of 200.
set antenna_route_margin 12                  ;# percent under each limit
