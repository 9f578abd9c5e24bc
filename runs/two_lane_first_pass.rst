.. ===========================================================================
.. two_lane_first_pass.rst  First full pass of the two-lane derivative
.. ===========================================================================

===============================================
First full pass of the two-lane derivative
===============================================

1. Plan and review
==================

The level ``zuera_two_lane`` is the chip at ``LANES`` = 2 with release
1.2's ``CTRL.OUT_CLK_STOP``, six macros and a die of its own (Zuera-RA
specification, section 12). The plan was written first, with a power
estimate from release 1.1's unit table. That estimate put x4 at about 51%
of full load, over the 45% limit, mainly because the merger's root gate
opened for every record at two lanes. Two gating changes were then made
behind the lane count: the merger starts its phases only on work (a marker,
an even nibble result with residual bits or a fold, or a live odd nibble),
and the distributor's odd-nibble delay loads only for a live odd nibble,
with its nibble and mask registers behind a leaf gate. A unit-level count
over 4,000 x4 records gave 18 open cycles of the merger's root gate where
there had been 22,409, and 8,001 of the distributor's where there had been
12,001. Both four-lane netlists stayed byte-identical (release 1.1
synthesis sha256 d40e5370..., release 1.2 ae546350...).

The plan was then reviewed from the requirements and the plan alone, which
gave T1 to T8 (design review). Among them: the reset ``GEOM`` mapped only
banks 0 to 7 at two lanes, so full load beyond bank 7 would lose about half
its cell entries (T2, fixed by a two-lane reset value 0x0046_2F5D, commit
9dce5fd), the x4 estimate had 1.3 points of margin and no measurement
behind it (T1), BIST's list pass draws more current than full load (T4,
claim withdrawn), and the west pads abutted the I/O supply pads (T7). The
lane-quiet assertions of the lane started one to three cycles too early
at both lane counts, which the plan's own case showed, and now start after
the last write of a record in flight.

2. Bench, cases and probes
==========================

The level has its own bench (``tb/zuera_two_lane_tb.sv``) with the locked
source, sink, SPI and report modules unchanged, and its cases are written by the reference model
into ``tests/cases/two_lane/`` (``model/gen_cases.py --lanes 2``). Its 12
runs hold every four-lane run that applies at two lanes and add both
nibbles of a record on one word, a fold by one nibble beside the other,
the geometry limits and one above, the lane-enable bits without a lane, and
full load across the boundary of banks 7 and 8 at the reset geometry. The
runs take 20 s together. The full-load run prints ``dropped_records 0``,
``lost_entries 0`` and ``link_cycles_per_record 4.000``.

The level's own latency probe (``tests/two_lane/latency_probe.sv``, rule
``two-lane-probes``) follows each lane's even and odd nibble records. Over
the 12 runs the longest time from lane entry to list write was 10 core
cycles, always nibble 2's unit entry; nibble 0 took 8, nibble 1 7, nibble 3
9 and cell entries 9. The planted late list write of the level's sign-off
configuration takes nibble 2 to 11 and fails the workload run. BIST with a
stuck read-data bit in each of the six memories names exactly that memory
(``two-lane-bist-faults``, and ``check-bist`` on the final netlist). The
clock-stop bench runs all eight runs at two lanes.

Coverage by the level's bench alone is 99.2% of lines and 97.7% of
branches. The mutant draw caught 28 of 30 (2 proved equivalent) and 19 of
20 in control logic. The survivors are listed below.

================================================== ===============================================
Mutant                                             Reason
================================================== ===============================================
``scan_tail`` gate input inverted at pin A         as at four lanes: pin B is tied low in the RTL
``u_mbist.pass[3]`` stuck at 0                     at two lanes BIST runs five passes (0 to 4), so
                                                   bit 3 of the pass count is never set; the prover
                                                   ran out of time
Bit 3 of ``pass_next`` after ``state_next = IDLE`` the same bit, in the control draw
================================================== ===============================================

3. Layout runs
==============

The outline, floorplan, grid and clock tree are derived in specification
sections 12.11 to 12.14. Each run below was built by ``make two-lane`` (or
its stages) on 6 threads. Setup is at the slow corner and hold at the fast
corner, worst of both modes.

====== ======= ========================================= ======== ======== ======== ========
Run    RTL     Change                                    Global   Final    Final    Overflow
                                                         route    setup    hold
                                                         setup
====== ======= ========================================= ======== ======== ======== ========
tl-r1  24437e1 first layout                              -1.823   +0.906   +0.062   6
tl-r3  24437e1 root gates placed before global placement -0.038   +1.037   +0.069   1
tl-r4  d3e05ac two-lane gating                           -0.641   +1.089   +0.061   --
tl-r5  9dce5fd two-lane reset ``GEOM``                   +0.098   +1.286   +0.082   2
tl-r6  9dce5fd west supply pads set off, larger fill     -0.574   +1.094   +0.069   5
====== ======= ========================================= ======== ======== ======== ========

In run tl-r1 the tree stage moved the list root gate 400 um north, away from
its enable logic, which the placer had put by the lists, and the path from
BIST's flush register to that enable read -1.823 ns at global route (a
``nor4_1`` driving 0.159 pF with 4.1 ns of slew). The root gates now stand
at the centre before global placement too (run tl-r3). In run tl-r4 the
views were written from the four-lane constraints alone, and the SDC view
check failed (``lnk_in_clk`` -1.456 ns against +2.305 ns); the views now take
the level's joined constraints.

4. Sign-off
===========

The first whole sign-off run, on the layout of run tl-r5 (commit c3275d2),
failed two items, listed below by class.

========== ===================================================== ====================================
Class      Sign-off lines                                        Fix
========== ===================================================== ====================================
DRC        ``fail rule/GFil.g: 1 of '5.9. GFil.g: Min. global    a fill tile of 3.6 x 4.0 um GatPoly
           GatPoly density [%]: 15.00.'`` (14.39% measured on    on this level (16.35%)
           the GDS)
Record     ``runs/signoff.csv has no row for zuera_two_lane``    a run with ``--record``
========== ===================================================== ====================================

The pads and macros cover more of this die than of the four-lane one, so
the same fill tile left the global GatPoly density at 14.39%. The tile of
this level carries 4.0 x 3.6 um of Activ crossed by 3.6 x 4.0 um of GatPoly
(the four-lane level keeps its tile). The west supply pads were also set
off by 1 um fillers (T7). The layout of run tl-r6 then passed the whole
sign-off with ``--record`` (commit 63a88a8 holds the record), in both modes
at the slow, typical and fast corners. The report's last lines were::

  PASS  drc          3 of 3 items passed, 773 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  faults       1 of 1 items passed, 13 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  figures: bench_dropped_records=0 bench_lost_entries=0 bench_link_cycles_per_record=4
    synth_cells=11604 die_area_um2=4.1025e+06 core_area_um2=1.5737e+06
    cell_area_um2=3.7048e+05 power_mw=22.886 setup_slack_ns=0.87607 hold_slack_ns=0.085576
  SIGNOFF PASS zuera_two_lane: 30 passed; not applicable: frozen, rebuilt, levels, record

5. Own checks
=============

``make LEVEL=zuera_two_lane checks`` and ``eco-board-power`` ran on the
layout of run tl-r6 (DEF sha256 01f91618...). All eight checks and the
board power passed. The figures are listed below. Power figures rest on the
bench's activity without glitches and, for the SRAMs, on their abstract
Liberty views, and are estimates.

==================================== ======================================== ==============
Check                                Figure                                   Limit
==================================== ======================================== ==============
Idle / full, standard cells          10.0% typical, 10.1% slow                15%
x4 / full, standard cells            43.7% typical, 43.8% slow                45%
Full, x4, idle (standard cells,      6.798, 2.972, 0.679 mW                   reported
typical)
Board power, idle, bit set           0.704 mW                                 1.0 mW
x4 IOVDD, bit set                    0.035 mW                                 2.0 mW
Unused lane in x4                    none of lane 1's 36 memory pins moves    no toggle
Insertion, latest ``core_clk`` pin   2.535 ns func, 2.707 ns shift            3.5 ns
Capture in test mode                 setup +1.784 ns, hold +0.086 ns          met
Scan shift                           4 chains of 965, 965, 964, 964           balanced
BIST on the final netlist            clean, and each of six stuck bits named  pass
Keep-out, outline, pads, macros      pass                                     --
==================================== ======================================== ==============

The x4 ratio moved from 43.1% (run tl-r5) to 43.8% at the slow corner
between two layouts of the same RTL, with 1,083 and 1,149 clock buffers. In
x4, lane 0 takes 42% of the standard-cell power, the link 30%, the clock
trunk and the distributor 11% each.

6. Rebuilds from a clean clone
==============================

From a clean clone of commit 978def0 (empty build folder) ``make finish``
at 8 threads rebuilt release 1.1's final DEF byte for byte (sha256
eb95d4d2...), and ``make eco-finish`` on it release 1.2's (d882dab7...).
The four-lane floorplan database is unchanged by the pad rule of run tl-r6.
``make two-lane`` on a clean clone of commit 2e7621f rebuilt the level's
final DEF of run tl-r6 byte for byte (sha256 01f91618..., 6 min 21 s on 6
threads).

7. Not run
==========

* The kit's extra DRC rules and its stricter antenna deck were not run on
  the level's GDS, and its netlist was not run on the kit's cell models.
* The kit's DRC sees the I/O cells as black boxes in sign-off, so the gaps
  beside the west supply pads were placed by the kit's rule note, not
  checked inside the pads.
* No power or IR run at BIST's current (estimate in the integration notes).
* The SPI slave is placed in the upper east, about 1.2 mm from its south
  pads; its ports meet timing at 20 MHz.
