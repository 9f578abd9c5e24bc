.. ===========================================================================
.. layout_drc.rst  Last DRC markers of the layout, NW.b1 and M2.b
.. ===========================================================================

=======================================
Last DRC markers of the layout (r7)
=======================================

1. Markers
==========

The sign-off run on commit 7dd9ed5 passed every check but drc, which failed
on two of the kit's rules.

.. code-block:: text

   FAIL  drc  3 of 5 items passed
     fail rule/M2.b: 4 of 'M2.b: Min. Metal2 space or notch: 0.21 um' at
          (516.33, 588.23), (516.31, 862.02), (516.33, 1492.49) and
          (1339.59, 1960.7) in zuera
     fail rule/NW.b1: 519 of 'NW.b1: Min. PWell width between NWell regions
          (different net) is 1.8 um' at (1203.28, 1852.50), ...

2. NW.b1
========

Every counted marker lies in the gap between a list memory and the counter
memory that stands back to back with it: lane 1 memory 1 against the unit
list (0.31 um apart at x = 822 um) and the cell list against lane 3 memory 0
(0.26 um apart at x = 1203 um). In both SRAMs the NWell reaches the back
edge of the macro (bit-cell well strips 1.15 um wide up to the outline), so
the two wells stood 0.31 um and 0.26 um apart.

Sign-off checks the kit's SRAMs as black boxes. It keeps only the metal and
well shapes that lie near the rest of the layout, without their taps, so
each kept well strip is a net of its own and NW.b1 (1.8 um between wells of
different nets) applies across the gap. The markers between strips inside a
macro (1.66 um apart in the list memory) belong to the black box and are not
counted. A clip of the checked layout around x = 822 um, with the list
memory's half moved east, gave the counts below.

================= ======================== ===================================
Gap (um)          Markers in the clip      Markers reaching out of the list
================= ======================== ===================================
0.31 (as built)   549                      319
1.51              339                      154
1.80              230                      0
2.28              230                      0
================= ======================== ===================================

The smallest gap that clears the rule is therefore 1.8 um. The floorplan now
places each list memory at least ``macro_back_gap`` = 1.8 um from the
counter memory behind it, rounded up to the 0.48 um site grid: 2.23 um
behind lane 1 memory 1 and 2.18 um behind the cell list. The gaps come out of
the channels (lane channels 86.40 um, spine 61.92 um, were 87.84 and
62.88 um), so the core and die keep their size. Both gaps lie inside the
40 um halos whose rows are cut, so no cell can enter them. In the
specification's section 9.2, the two back-to-back column widths, the three
channel rows and the shared width changed, and a sentence on the gap was
added.

3. M2.b
=======

At each of the four markers the router joined a wire to the pin
``A_BIST_DIN[n]`` of a counter memory whose neighbour ``B_BIST_DIN[n]``,
0.25 um away, is on the same net (one buffer drives both BIST data inputs).
The wire runs on the 0.42 um track 0.07 um beside the pin and ends 0.27 um
inside the macro, and the router filled the 0.18 um gap to the neighbouring
pin with a patch (``RECT ( -130 -280 130 -100 )`` in the DEF).

The SRAMs' LEF pins on the pin edge are 0.26 um deep, and the LEF's Metal2
obstruction starts at 0.52 um. The GDS carries each pin's metal on without a
break to 11 um and more, so between 0.26 um and 0.52 um it has metal that the
LEF lacks (all 372 edge pins of the counter memory and all 346 of the list
memory). The wire's last 0.01 um past the patch thus leaves a notch of
0.18 um against the neighbour's hidden metal, which only the GDS shows.
With the hidden metal added to the routed database as 0.05 um stubs, the
router's own checker reported exactly these four places (Metal Spacing on
net3765, net3781, net3791 and net3743) and nothing else.

``route.tcl`` now adds those stubs for the detailed route: each SRAM signal
pin on the pin edge is lengthened by 0.05 um on Metal2, as a special wire of
its own net (3,632 pins). The stubs end 0.21 um short of the LEF obstruction.
The router then drew the patch at net3765 from x = 516.38 um instead of
516.39 um, which closes the notch. The stubs are removed after the detailed
route, since the GDS has that metal anyway and OpenROAD's placement check
reads a vertical Metal2 special wire over a macro as a blocked layer (the
first try, with the stubs kept, failed placement with ``DPL-0010`` on two
macros). A routing blockage over the same metal was not used, because it
would belong to no net and leave no legal way into the pin beneath it.

4. Before and after
===================

The table compares the sign-off run of 7dd9ed5 with the run on the rebuilt
layout (``make finish RESULTS=build/drc/zuera THREADS=8``, then ``signoff run``
with ``--only drc,lvs,routing,placement,macros,slack,clocks,electrical``).

========================== ================ ================
Figure                     7dd9ed5          r7
========================== ================ ================
drc markers counted        523              0
NW.b1                      519              0
M2.b                       4                0
Setup slack (ns)           0.330            0.081
Hold slack (ns)            0.060            0.025
Router violations          0                0
Global-route overflow      19               2
Utilization (%)            58.9             58.9
========================== ================ ================

.. code-block:: text

   PASS  routing      6 of 6 items passed, 534 s
   PASS  drc          3 of 3 items passed, 1129 s
   PASS  lvs          24 of 24 items passed, 1359 s

Placement, electrical, slack, macros and clocks passed as well. The wells
report still holds 460 NW.b1 markers, all between the list memories' own
well strips, which sign-off takes as the black boxes' own and does not
count.

5. Open points
==============

Setup slack fell from 0.330 ns to 0.081 ns and hold slack from 0.060 ns to
0.025 ns at sign-off, both still passing. The narrower lane channels
(86.40 um for 87.84 um) changed placement and the tree, and the cause of the
loss was not traced further. The record check and the checks outside the
list above were not run on this layout, and the hand-off views were not
rebuilt. The floorplan check (``scripts/check_floorplan.py``) passed on the
new placement, with no cell in either gap.
