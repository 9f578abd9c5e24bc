.. ===========================================================================
.. layout_r4.rst  Back half on the gated netlists of 6f08504 and 0b05e57
.. ===========================================================================

=============================================================
Back half on the gated netlists of 6f08504 and 0b05e57 (r4-r6)
=============================================================

1. Runs
=======

Both runs took commit 6f08504 (leaf and shared-path clock gates, link
counter snapshot) from synthesis to GDS, in an export of the commit with
the layout scripts of this record beside it. Run r4 used the scripts of r3
with two changes: the stages read the shift constraints from beside
``$SDC``, and routed timing is read from a written and re-read SPEF of the
extraction. Run r5 also raised the hold margin on global routes from 0.1 to
0.15 ns, filled Metal4 and Metal5 gaps as well, and spread the root gates
one row apart.

2. Failing margin
=================

Sign-off passed in r4, but with 36 ps of hold at the fast corner, where the
flow had repaired to 0.1 ns on global routes.

.. code-block:: text

   route_repaired:  func_fast   setup    2.833  hold    0.105 ns
   route_extracted: func_fast   setup    2.841  hold    0.050 ns
   figures: period_ns=7.142 setup_slack_ns=0.37095 hold_slack_ns=0.035931

3. Diagnosis
============

In r3 the estimates on global routes had followed the extraction rules,
through a setting of the router's own that is not an OpenROAD command and
was taken out. The estimates now come from the platform's layer values
alone, and hold at the fast corner lost 0.06 ns to extraction (0.03 ns of
that again to sign-off's extraction).

4. Fix
======

``route.tcl`` repairs hold on global routes with a margin of 0.15 ns.

5. Figures
==========

The table gives the flow's routed figures on extracted wires, worst over
the four scenes, and sign-off's.

=============================== ============ ============
Figure                          r4           r5
=============================== ============ ============
Setup WNS, flow (ns)            +0.221       +0.181
Hold WNS, flow (ns)             +0.050       +0.081
Setup WNS, sign-off (ns)        +0.371       +0.330
Hold WNS, sign-off (ns)         +0.036       +0.062
Output link hold, fast (ns)     +0.374       +0.389
Output link setup, slow (ns)    +1.353       +1.408
Edges over reserve, global      1            1
Router violations               0            0
Antenna violations              0            0
Cell and macro area (um2)       1,486,215    1,486,885
=============================== ============ ============

In r5 the tree of ``core_clk`` reaches 4,532 pins 2.10 to 2.60 ns after the
pad at the slow corner on extracted wires, within the 3.5 ns allowed. The
four lane branches end at 2.49 to 2.60 ns. The floorplan check passed on the
final DEF, the four chains holding 1,338 or 1,339 flops. Sign-off's
``slack`` (42 items) and ``electrical`` (19 items) groups passed in both
runs; its other groups were not run.

6. Run r6
=========

Run r6 took commit 0b05e57, whose placement holds the free clock sinks in
boxes of the middle strip, through the scripts of r5 unchanged. Sign-off's
``slack`` and ``electrical`` groups passed with +0.355 ns of setup and
+0.047 ns of hold (fast corner); the output link kept +0.302 ns of hold at
the fast corner and +1.740 ns of setup at the slow one. The router left no
violation, and 29 gcell edges ended over the reserve, all with free tracks.
The kit's density deck and its filler and seal-ring tables passed on the
GDS.

The insertion delay of ``core_clk`` rose to 2.64 to 3.19 ns, within the
3.5 ns allowed but 0.59 ns later than in r5. The tree builder's own figure
went from 2.41 to 2.58 ns over 16 levels in r5 to 2.93 to 3.09 ns over 18
levels in r6. The cause was not traced. The gates that 8937f6a added, such
as ``u_distributor.u_track_gate``, may deepen the longest branch, to which
the tree builder balances every other one.
