.. ===========================================================================
.. layout_r3.rst  Global-route reserve on the spine
.. ===========================================================================

=======================================
Global-route reserve on the spine (r3)
=======================================

1. Failing edges
================

In r2 the global route ended over the reserved capacity on 3,209 gcell
edges, although no edge was short of real tracks.

.. code-block:: text

   [INFO GRT-9010] 3209 gcell edges exceed the adjusted capacity by 3477 tracks; all have free tracks.
   Metal2   243288   58441   24.02%   0 / 4 / 2275
   Metal4   704590  136683   19.40%   0 / 1 / 1190

2. Diagnosis
============

Of the 2,628 congested edges in the report, the 200 um squares that hold
most of them lie on the spine between the list memories (x from 1,000 to
1,200 um, y from 1,200 to 2,200 um). That channel is 69 um of rows wide and
carries the clock trunk, the list logic and every signal between the north
pads and the lower half. The reserve of 0.65 on Metal2 left it too few
tracks, while Metal2 was 24% used over the die.

3. Fix
======

The reserve was lowered to 0.45 on Metal2, 0.35 on Metal3 and 0.1 on
Metal4 and Metal5 in ``route.tcl``. The clock tree and placement of r2 were
kept.

4. Figures
==========

The table compares r2 and r3; setup and hold are the flow's on extracted
wires, worst over the four scenes, and sign-off's.

============================ ============ ============
Figure                       r2           r3
============================ ============ ============
Edges over reserve, global   3,209        7
Edges short of tracks        0            0
Router violations            0            0
Antenna violations           0            0
Setup WNS, flow (ns)         +0.466       +0.499
Hold WNS, flow (ns)          +0.093       +0.091
Setup WNS, sign-off (ns)     +0.325       +0.457
Hold WNS, sign-off (ns)      +0.047       +0.062
Output link hold, fast (ns)  not read     +0.361
Output link setup, slow (ns) not read     +1.406
Cell and macro area (um2)    1,566,724    1,570,614
============================ ============ ============

Detailed routing took about 20 s in both runs. Hold repair put two or
three delay cells on each output link bit, behind the inverter chains that
setup repair built from the link transmitter to the east pads. Sign-off's
``slack`` and ``electrical`` groups passed (42 and 19 items).
