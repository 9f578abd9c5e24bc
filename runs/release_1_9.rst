.. ===========================================================================
.. release_1_9.rst  Release 1.9, the core rings 5 um apart
.. ===========================================================================

======================================
Release 1.9, the core rings 5 um apart
======================================

Release 1.9 sets the core's VDD and VSS rings 5 um apart at every level,
where release 1.8 left them 3 um apart, and adds a check of the kit's rule
TM2.bR on the final GDS. RTL, constraints, floorplan, straps and settings
are release 1.8's.

1. Fault
========

Both rings are 12 um wide on TopMetal1 (the west and east sides) and
TopMetal2 (the north and south sides), 5 um off the core. On release 1.8
they ran 3 um apart. The kit's rule TM2.bR asks for 5 um beside a TopMetal2
line wider than 5 um over a parallel run of more than 50 um, so the north
and south sides broke it over their whole run at every level:

==================== ===================================== ===========
Level                Markers (middle of each side)         Run
==================== ===================================== ===========
zuera                (1012.56, 359.50), (1012.56, 2399.90) 1,299.76 um
zuera_160_power      (1012.56, 359.50), (1012.56, 2399.90) 1,299.76 um
zuera_two_lane_power (881.28, 359.50), (881.28, 1965.20)   1,037.20 um
==================== ===================================== ===========

The kit has no such rule for TopMetal1, so the west and east sides were
within its rules.

2. Why no check marked it
=========================

Release 1.8 passed the sign-off's DRC at every level, and the kit's
runner with its extra and recommended rules marked nothing in own cells
or wires on the four-lane GDS. The runner's rule holds all of TopMetal2
against the wide part of the same layer. Where both lines are wide, each
line's edges coincide with those of its own wide part, which is the
likely reason it passes them; this was not traced further. To see what
the runner judges, it was run with its
TopMetal2 table alone (recommended rules on, deep mode) on a copy of
release 1.9's four-lane GDS with a 12 um line added 3 um below the inner
south ring, the place of release 1.8's outer ring. It logged rule TM2.bR
as executed and passed with no marker.

``scripts/wide_space.py`` takes the rule's figures, shrinks and grows
each merged TopMetal2 polygon by half the width as the kit does, and holds
the wide part against every other polygon and against itself. On the same
copy it gives the marker of release 1.8:

.. code-block:: text

   wide_space: 352 polygons on 134/0 under zuera, 242 wider than 5 um
     TM2.bR at (1012.56, 359.50): 3.00 um over 1299.76 um
   WIDE SPACE FAIL: 1 markers of TM2.bR (space beside a line wider than 5 um ...)

``make wide-space-cases`` runs it on 14 small cases (space, run, notch,
narrow lines, and files it can't judge), in CI. It does not check a
narrow arm beside a wide arm of the same polygon. Every level's own checks
now end with ``check-wide-space`` on the final GDS.

3. Fix and layouts
==================

``flow/pdn.tcl`` sets the rings' spacing to 5 um on both top metals, so the
outer ring moves 2 um out on each side. The pad ring's 60 um margin to the
core holds it.

The four-lane level was built again at commit 1803894 (release 1.8) on
this machine to compare. It gave release 1.8's final DEF byte for byte
(sha256 d1d7d374...). Against it, release 1.9's placement, clock tree and
detailed routes (``3_place``, ``4_cts``, ``5_route``) hold the same
components and signal nets. The extraction after routing differs, since it
counts the capacitance of the nets near the ring to the supply shapes,
and the ECO stage's hold repair then chose another size for 14 cells (for
example ``hold_input6206`` is ``sg13g2_buf_1`` where release 1.8 has
``sg13g2_dlygate4sd3_1``) and other fillers around them. The grade and the
derivative were not built at release 1.8's commit here.

4. Sign-off
===========

A clean clone of commit 7be9b6f with an empty build folder ran ``make
signoff`` for the three levels. It built the layouts (final DEF sha256
8eec9fc6... four-lane, 5fa3bab8... grade, 58c03e0c... derivative), ran the
view checks (4 of 4 at each level), the own checks (8 of 8; the
wide-line step was added after that commit and was run by hand on the
same GDS, below), the kit-model runs (3 of 3), the clock-stop runs,
supply vias, board power, BIST power and IR, the own IR runs and the
lowered-limit antenna runs, and signed off:

.. code-block:: text

   SIGNOFF PASS zuera: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS zuera_160_power: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS zuera_two_lane_power: 32 passed; not applicable: rebuilt, levels

The figures that moved:

================== =================== =================== ===================
Figure             Four-lane 1.8 / 1.9 Grade 1.8 / 1.9     Two-lane 1.8 / 1.9
================== =================== =================== ===================
Setup slack        +0.5298 / +0.5298   +0.0953 / +0.0953   +1.1468 / +1.1468
Hold slack         +0.0981 / +0.0983   +0.0768 / +0.0744   +0.1043 / +0.1043
Cell area (um2)    522,841 / 522,861   521,569 / 521,584   372,124 / 372,132
Wire length (um)   2,209,630 /         2,288,780 /         1,389,940 /
                   2,209,602           2,288,849           1,389,943
================== =================== =================== ===================

The own checks' figures of the README's table (idle and x4 ratios, board
power, own and sign-off IR drops, the latest clock pins, the antenna
margins and the cell counts) came out as release 1.8's at the places
given there.

``make check-wide-space`` on the clone's three GDS:

.. code-block:: text

   zuera                 WIDE SPACE PASS: 0 markers of TM2.bR (...)
   zuera_160_power       WIDE SPACE PASS: 0 markers of TM2.bR (...)
   zuera_two_lane_power  WIDE SPACE PASS: 0 markers of TM2.bR (...)

On release 1.8's four-lane GDS, from the build at commit 1803894 above, it
gives the two markers of section 1:

.. code-block:: text

   TM2.bR at (1012.56, 359.50): 3.00 um over 1299.76 um
   TM2.bR at (1012.56, 2399.90): 3.00 um over 1299.76 um
   WIDE SPACE FAIL: 2 markers of TM2.bR (...)

The record check compared each level's figures with ``runs/signoff.csv``,
which keeps release 1.8's record, and every figure was within its bounds.
``signoff run CONFIG --release`` was not run on release 1.9.

5. Kit decks
============

``make four-lane-kit-decks`` (``DRC_PARTS=3``) ran on the clone's
four-lane GDS beside the sign-off runs. The stricter antenna deck marked
nothing (2,369 s). The kit's runner finished its 39 tables, TopMetal2's
among them, and ``scripts/deck_markers.py`` places all 3,073 of their
markers in the kit's cells, as on release 1.8: 833 Pad.fR where the bond
pads meet the I/O cells and 2,240 off-grid pins of the I/O cells (192)
and SRAMs (2,048). Its extra rules, in one thread, had run 178 minutes of
processor time without ending when this record was written, so that part
is not counted here. The grade's and the derivative's GDS were not run
through the kit's decks.
