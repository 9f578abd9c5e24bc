.. ===========================================================================
.. release_1_2.rst  Forwarded clock stop of release 1.2, an ECO
.. ===========================================================================

==============================================================
Forwarded clock stop of release 1.2, built as an ECO
==============================================================

1. Plan and review
==================

On the site board ``lnk_out_clk`` drew 17.4 mW of the I/O supply in every
workload of release 1.1, although the workloads send a handful of entries
(six in the full-load run). Release 1.2 adds ``CTRL.OUT_CLK_STOP``, which
stops the forwarded clock between entries, as an ECO on the release 1.1
layout (specification, section 11). The plan was written first and
reviewed from the requirements and the plan alone, before any RTL. The
review worked every case through a cycle model of the planned logic and
found E1 to E9 (design review): among them an asynchronous set of the
gate's enable that could cut a pad pulse short (E1), chains that would not
stay balanced (E2), the new crossing's constraint (E3), the control bit on
the wrong clock (E4) and the need for a bench of its own (E5). A state gate
added later for the idle power was reviewed the same way (E10, E11).

2. Logic patch
==============

The patch was first built by copying the fan-in cone of every changed
register from the resynthesized netlist (run eco-h). That added 177 cone
cells, left release 1.1 gates driving nothing, and its reroute of 466 nets
cost 0.25 ns of setup on an untouched lane-2 path. The patch is now found
by signatures of every net of both netlists under 16,384 random patterns of
the named registers, gates, pads and memories (``eco/rectify.py``). For
this change it is the lines below.

========================================= ==================================================
Change                                    Cells
========================================= ==================================================
The unit ``out_clock_stop``               7 scan flops, 2 clock gates, 12 logic cells and a
                                          tie cell for the registers without a reset
``CTRL.OUT_CLK_STOP``                     1 scan flop and its write path (2 cells)
Transmitter's start held by               1 AND gate on ``rd_valid``, at 2 of its 4 loads
``start_ready``                           (17 changed inputs of the transmitter and the entry
                                          FIFO's read side mended at once)
``CTRL`` read bit 2                       1 and-or gate at the read register's input
Forwarded clock through the gate          the pad's input moved to the output gate
========================================= ==================================================

The logic of release 1.2 was proved equal to the resynthesized RTL by the
sign-off's ``equiv`` check (6 of 6 items). No release 1.1 gate drives
nothing after the patch (a count of cells without loads gave 0 in both
final netlists).

3. Runs
=======

Each layout below was built by ``make release-1-2`` from the release 1.1
database, with sign-off's ``frozen``, ``slack``, ``clocks`` and
``electrical`` checks run alone and the own board power check. Setup and
hold are the sign-off's; "idle VDD" is the idle workload's VDD with the bit
clear, against release 1.1 at the typical corner (target within 2%).

======= ================================================ ====== ====== ======= ====== ========
Run     Change                                           Added  Nets   Setup   Hold   Idle VDD
                                                         cells  routed (ns)    (ns)
======= ================================================ ====== ====== ======= ====== ========
eco-h   cone copy of every changed register              212    490    +0.336  +0.073 +3.62%
eco-r1  logic patch by signatures                        45     111    +0.335  +0.073 +3.44%
eco-r2  patch inputs on the nearest copy of ``scan_en``; 45     112    +0.602  +0.073 +2.86%
        the pad's old leaf buffer sized to its load
eco-r4  state gate for the unit's state                  54     171    fail    fail   +1.18%
eco-r5  state registers at the gate, a buffer among them 50     120    +0.601  +0.070 +1.18%
eco-r7  state gate one buffer above the leaf, no buffer  48     133    +0.596  +0.073 +1.22%
eco-r8  new cells' bracketed names stored escaped        47     --     +0.596  +0.019 --
eco-r9  the patch's hold margin 0.14 ns                  51     --     +0.596  +0.019 --
eco-r10 hold of the patch's bracketed pins repaired,     51     143    +0.596  +0.073 +1.21%
        margin 0.12 ns
======= ================================================ ====== ====== ======= ====== ========

In run eco-r1 the new gate's test enable was joined to ``scan_en`` at its
pad, a 1.2 mm wire across lane 2, which took 0.25 ns of setup from lane 2's
worst path (``_14491_`` and ``_17696_`` each gained about 8 fF). Patch
inputs now take the buffered copy of their net nearest to them. Run eco-r4
failed ``electrical`` (a ``nor3`` placed 350 um from its load, 2.68 ns of
slew) and ``clocks`` (0.253 ns at the state registers' clock pins, spread
over 100 um behind the weak gate); the state registers now stand at their
gate. In run eco-r5 a buffer among them made them the latest ``core_clk``
pins in scan shift (3.394 ns against 3.024 ns in release 1.1), so the gate
now hangs one buffer above the leaf and drives them directly. Hanging it
two buffers up put it 900 um west, beside that net's driver, and was
dropped.

The first whole sign-off of run eco-r7's layout failed ``parasitics`` (11
nets), ``power`` and ``ir``: the patch had created ``idle_count[0]`` and
``[1]`` with plain brackets in their names, where release 1.1 stores them
escaped, and the extracted parasitics then named instances that the timer
could not find. With the names escaped (run eco-r8) the parasitics fit, and
the sign-off read 0.019 ns of hold on the scan hop into ``idle_count[1]`` in
scan shift, which the earlier runs had read without its wires. A larger
margin changed nothing (run eco-r9), because the patch's hold repair had
matched pins by the timer's names, which give brackets
plain, against the database's escaped names, so no pin of a bracketed
register had been repaired. Names are now compared plain, and the margin is
0.12 ns (run eco-r10).

4. Idle power with the bit clear
================================

With the bit clear the new gate, its synchronizer and its state run on the
free-running link clock in every workload, and the idle figure is the
smallest. Run eco-h drew 25 uW more than release 1.1 at idle (3.6%): the
output gate 13.8 uW (10.8 uW of it the pad net's switching, which the leaf
buffer paid in release 1.1), six flops at 2.1 uW each, and the leaf net to
them 7.7 uW, less 3.1 uW in the leaf buffer. The state gate stops the clock
of the four state registers once they rest, and the leaf buffer was sized
to its new load, which took the difference to 8.6 uW (1.2%).

5. Figures
==========

The table compares release 1.1 (layout of commit ea8c16a) with release 1.2
(run eco-r10, equal to the release run's layout). The sign-off figures of
the release run are given in section 8.

================================== ================= ================= ==========
Figure                             Release 1.1       Release 1.2       Target
================================== ================= ================= ==========
Idle board power, typical, bit set 18.126 mW         0.737 mW          <= 1.0 mW
IOVDD in x4, typical, bit set      17.403 mW         0.035 mW          <= 2.0 mW
Bit clear against release 1.1      as released       VDD +0.15 to      within 2%
(every figure of three workloads)                    +1.21%, IOVDD
                                                     -0.11 to +0.04%
Idle and x4 cell ratios, typical   10.3 / 42.2%      10.4 / 42.3% (bit <= 15 /
                                                     clear), 10.4 /    45%
                                                     42.3% (set)
Idle and x4 cell ratios, slow      10.6 / 42.5%      10.7 / 42.6%      <= 15 /
                                                     (clear and set)   45%
Setup, slow / hold, fast           +0.589 / +0.073   +0.596 / +0.073   >= +0.30 /
                                                                       +0.05
Latest ``core_clk`` pin, func      2.834 ns          2.840 ns          +10 ps
Latest ``core_clk`` pin, shift     3.024 ns          3.066 ns          +10 ps,
                                                                       MISSED
Cells added, removed, resized,     --                51, 0, 1, 0       none moved
moved                                                                  or removed
Capture setup / hold               not timed         +1.458 / +0.073   met
Static IR drop                     0.110%            0.110%            <= 1.6%
================================== ================= ================= ==========

The latest ``core_clk`` pin in scan shift is now one of the four state
registers, 42 ps later than release 1.1's latest; release 1.1's own pins
moved by 5 ps at most. Three placements of the state gate were tried (on
the unit's leaf behind a buffer, +370 ps; on the leaf alone, +306 ps; one
buffer up, +42 ps), and two buffers up took the unit 900 um from the
transmitter. The bound is the clock gate's own delay in the link clock's
branch, which in scan shift is the deepest part of ``core_clk``'s tree.
The limit of 3.5 ns keeps 0.43 ns.

The output link ports with the gate in the forwarded path, from the final
stage's extraction, are listed below. The gate moved every port's hold at
the fast corner down by about 0.25 ns, and one to two delay cells on each
output (18 in all) took it back above the patch's margin of 0.12 ns.

=================== ========================= =========================
Port                Release 1.1 setup / hold  Release 1.2 setup / hold
=================== ========================= =========================
``lnk_out_valid``   2.563 / 0.128             2.328 / 0.172
``lnk_out_sop``     2.447 / 0.140             2.281 / 0.166
``lnk_out_data[7]`` 2.478 / 0.130             2.341 / 0.136
``lnk_out_data[6]`` 2.541 / 0.122             2.354 / 0.145
``lnk_out_data[5]`` 2.452 / 0.158             2.107 / 0.229
``lnk_out_data[4]`` 2.428 / 0.140             2.261 / 0.162
``lnk_out_data[3]`` 2.401 / 0.147             2.326 / 0.135
``lnk_out_data[2]`` 2.378 / 0.162             2.160 / 0.201
``lnk_out_data[1]`` 2.220 / 0.203             2.207 / 0.167
``lnk_out_data[0]`` 2.563 / 0.146             2.310 / 0.186
=================== ========================= =========================

Setup is at the slow corner and hold at the fast corner, in ns, with 5%
derates.

6. Test-mode capture
====================

Capture (``test_mode`` 1, ``scan_en`` 0, ``core_clk`` at 40 ns) was timed
by the own check ``check-capture`` on each corner's extracted wires, setup
at the slow corner and hold at the fast one, on both layouts. Nothing
violates, so the ECO stage changed nothing for it.

========== ================================================= ========= =========
Layout     Worst setup path                                  Setup     Hold
========== ================================================= ========= =========
1.1        ``core_clk`` to the ``lnk_out_clk`` port          +1.943 ns +0.073 ns
1.2        the same, now through the output gate             +1.458 ns +0.073 ns
========== ================================================= ========= =========

The worst hold path in both is a lane-2 counter write word into its
memory's ``A_DIN[31]``, the same path as in scan shift. The link registers,
which are clocked about 0.3 ns after the core registers in test mode, have
+0.119 ns of hold on their worst path from the core (entry FIFO word to
its read register). The check was seen to fail on copies of the
constraints with the hold uncertainty raised to 0.5 ns (-0.377 ns), the
period cut to 12 ns (-12.057 ns), a misspelt port and the scan inputs'
delays removed (4 unconstrained endpoints).

7. Tests
========

The locked bench runs unchanged on the patched RTL as the regression at
the bit's reset value. The clock-stop bench (eight runs) was written from
the interface document; it runs in the simulator, in the bench's build as
sign-off makes it (all runs 3.6 s together), on the final netlist of
release 1.2, and as the sign-off's extra bench. With the bit never set,
37,206 port states are equal on release 1.1 and 1.2 once the first reset
has acted; before it, 3 of 8 states differ, since ``clock_on`` starts
unknown (specification, section 11.3). Giving one side another period made
the comparison fail with 62,244 differing lines.

The mutation run made 115 single mutants of the new and changed lines: 112
are caught, 3 (reset values of ``idle_count``, which is cleared before it
is read) change no output, and none survives. Mutants that only hold the
state gate open were caught once the probe of the state gate joined the
own runs and the test-mode run shifted with the bit clear; the mutant that
drops the reset term from the state gate's enable is caught by the probe's
power-up state. Run with only the bit-clear run, the script left 73
survivors and failed, as it must.

The board power check failed as it must on a missing layout, on the
release 1.1 layout with the bit set (it reads the bit back) and on a layout
rewritten during its run. The check of the functional SDC view, compared
with release 1.1's constraints alone, failed with -1.989 ns on the new
crossing, which those constraints leave unbounded; it now compares with
release 1.2's constraints.

8. Sign-off
===========

Release 1.2 was built and signed off from a clean clone with an empty
build folder. ``make signoff`` on commit 67546c4 rebuilt release 1.1 to
its final DEF byte for byte (sha256 eb95d4d2...) and ended in ``SIGNOFF
PASS`` (31 passed) with views 4 of 4 and own checks 8 of 8. On commit
eaa90e8 ``make signoff-eco ECO_SIGNOFF_ARGS=--record`` built release 1.2 on
that database (final DEF equal to run eco-r10's), passed the view checks (4
of 4), the own checks (8 of 8), the clock-stop tests, the netlist runs and
the board power, and its whole sign-off ended as below.

.. code-block:: text

   PASS  frozen       6 of 6 items passed
         note: clock_tree: frozen.except allows 10 changes
   PASS  parasitics   3 of 3 items passed
   PASS  slack        42 of 42 items passed
   PASS  mutants      2 of 2 items passed
         note: all: 93.3% by the design's own bench alone, which is what binds at a release
   PASS  drc          3 of 3 items passed
   PASS  lvs          24 of 24 items passed
   figures: ... cell_area_um2=5.1906e+05 wire_length_um=2.2731e+06 power_mw=22.243
            period_ns=7.142 setup_slack_ns=0.59593 hold_slack_ns=0.073364
   SIGNOFF PASS zuera_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The record went into ``runs/signoff.csv`` (commit 3b19465), and
``signoff run signoff/zuera_eco.toml --release`` on that commit, with the
same build folder, ended in ``SIGNOFF PASS zuera_eco: 31 passed; not
applicable: rebuilt, levels, faults`` (record 18 of 18). The project's
planted fault (a late list write) stays in release 1.1's configuration,
since it patches ``rtl/`` and its bench run reads that RTL; the release 1.2
configuration lists none.

A first whole run on the layout of run eco-r7 had failed ``parasitics``,
``power`` and ``ir`` (section 3), and ``record``, which a configuration's
first run cannot pass.

9. Not run
==========

* The kit's extra DRC rules and its stricter antenna deck were not run on
  release 1.2.
* No bench run used the kit's own cell models (design review, E10).
* BIST, clears and configuration were not simulated for power; glitches
  are not counted, and the SRAMs' power rests on their abstract views.
* Capture is timed by the own check only, since it is not a sign-off mode.
