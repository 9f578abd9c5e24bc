.. ===========================================================================
.. release_1_1.rst  Clock structure of release 1.1 and its sign-off
.. ===========================================================================

===================================================
Clock structure of release 1.1 and its sign-off
===================================================

1. Starting point
=================

The clock tree of release 1.0 was traced before any script changed (run
record "Trace of the release 1.0 clock tree"). Its latest ``core_clk`` pin
was reached in 3.488 ns, every branch waited about 0.7 ns for the link
clock's tree, which the tree builder counted as a branch of ``core_clk``
through the test clock multiplexer, and 2,932 hold cells were added from the
tree on: 1,171 on scan data pins (chains stitched by location), 795 on memory
inputs (macro clocks after their writers) and the rest on link and core data
pins. The new structure is described in the specification, section 8, and
was reviewed apart from its design (design review, C1 to C7).

2. Runs
=======

Each idea was judged after the tree and after the ECO stage, and the
layouts that looked right by sign-off's timing groups alone. The runs are
listed below; "hold cells" counts every ``hold*`` cell of the database after
the ECO stage, placement's 17 included.

========== ================================================= ======= ======= ======== ==========
Run        Change                                            Setup   Hold    Hold     Clock tree
                                                             (ns)    (ns)    cells    full (mW)
========== ================================================= ======= ======= ======== ==========
clock-c3   test clock paths off during the tree, chains      +0.556  +0.146  1,539    not run
           in tree order, memory climbs on slow arrivals
clock-c4   climbs judged by fast-corner hold, ECO trim       +0.699  +0.064  1,141    not run
clock-c5   input padding behind the pads                     +0.718  +0.048  901      not run
clock-c6   no ``sg13g2_buf_16`` forced at branch roots       +0.783  -0.017  804      not run
clock-c9   climbs up to 4 levels, rounds in the ECO          +0.913  +0.099  561      3.492
clock-c13  no ``sg13g2_buf_16`` in the tree                  +0.486  +0.078  1,056    3.111 (tree)
clock-c14  climb slew guard, reach to the driver             +0.702  +0.089  947      not run
clock-c15  free-running ``sg13g2_buf_16`` to ``buf_8``       +0.811  +0.097  687      3.420
clock-c16  ECO hold margin 0.08 ns                           +0.833  +0.092  489      3.420
========== ================================================= ======= ======= ======== ==========

Setup and hold are the ECO stage's own figures on extracted wires
(functional mode, slow corner for setup, worst of both modes at the fast
corner for hold). Clock-tree power is the own power check's full-load
figure at the typical corner on the routed layout, except where marked
"tree", which is the same check on the netlist after the tree with wires
estimated from placement. Run clock-c12 put the link multiplexer back at the
west end and was stopped after the tree: its link registers came 0.82 ns
after the core registers in scan shift, and the tree stage added 681 hold
cells against 172 of run clock-c9.

Run clock-c9 was the reviewed layout. Sign-off's ``slack`` and ``clocks``
groups passed on it, and ``electrical`` failed on six memory pins, whose
driver was a delay cell left driving the wire of a buffer that the trim had
taken out (``B_ADDR[7]`` of lane 2 at 1.225 ns, at most 0.595 ns). The trim
now keeps a buffer behind a delay cell and repairs design rules after it.
Run clock-c16 is the release layout: sign-off's ``slack``, ``clocks`` and
``electrical`` groups passed on it at +0.589 ns setup and +0.073 ns hold.

3. Causes and fixes
===================

The link clock's tree stopped setting the latency of ``core_clk`` once the
test clock gates were off the clock while the tree was built: the lane root
gates now take the clock at 1.06 to 1.26 ns, against 1.50 to 1.76 ns, and
the lanes have 10 to 14 levels, against 17 to 19. In scan shift the link
registers come 0.3 to 0.4 ns after the core registers, which is what the
test gate's tap on the trunk can reach, since the link tree below its
multiplexer is deeper than a lane's branch below its root gate.

The scan data pins lost almost all their hold cells (1,171 to 24) when each
chain was stitched again in the order of the built tree. The memory inputs
went from 795 to 168: the port gates climbed two to four levels, and the
lane ports that could not climb further (a net with eight loads, or none of
its cells within 400 um) and the list memories keep some. The input pads'
delay chains hold the shift-mode padding of the link and SPI inputs once
each, instead of once for every register. The ECO stage's trim took out or
stepped down the padding that the earlier, estimated repairs left beyond
the margin.

4. Aims
=======

The figures of release 1.0 and of release 1.1 are listed below. Release 1.0
is the layout of commit 6ba0220, release 1.1 that of commit ea8c16a, both
from their own sign-off runs and own checks.

====================================================== =============== ===============
Figure                                                 Release 1.0     Release 1.1
====================================================== =============== ===============
Insertion, latest ``core_clk`` pin, func (aim 3.15 ns) 3.488 ns        2.834 ns
Insertion, latest ``core_clk`` pin, shift              not checked     3.024 ns
Spread, all ``core_clk`` pins (aim 0.40 ns)            0.682 ns        1.087 ns
Spread, register clock pins alone                      0.682 ns        0.535 ns
Hold cells after the tree (aim 650)                    2,932           472
Clock tree, full load, typical (aim 3.037 mW)          3.573 mW        3.420 mW
x4, typical / slow                                     2.994 / 2.410   2.889 / 2.328
Idle, typical / slow                                   0.743 / 0.609   0.707 / 0.579
x4 / full, typical / slow (at most 44%)                42.5 / 42.7%    42.2 / 42.5%
Idle / full, typical / slow (at most 15%)              10.5 / 10.8%    10.3 / 10.6%
Setup slack, slow, both modes (aim +0.30 ns)           +0.453 ns       +0.589 ns
Hold slack, fast, both modes (aim +0.05 ns)            +0.093 ns       +0.073 ns
Insertion, mean (sign-off ``clock_latency_ns``)        3.104 ns        2.619 ns
Global-route overflow (gcell edges, free tracks left)  1               59
DRC violations (kit deck without its extra rules)      0               0
Utilization, final                                     59.1%           58.1%
Cell area (sign-off)                                   541,589 um2     518,060 um2
Wire length (sign-off)                                 2,106,470 um    2,261,407 um
====================================================== =============== ===============

Insertion and spread are the own insertion check's (slow corner, 5% late
and early derates, sign-off's cut resistances). Powers are the own power
check's, standard cells alone. Setup, hold, mean insertion, cell area and
wire length are sign-off's. The wire grew by 7%, most of it the scan wires
of chains stitched in tree order, and the global route left 59 gcell edges
over its reserve, each with free tracks; the detailed route ended with no
violation.

5. Aims missed
==============

Two aims were missed after three different attempts each.

The clock tree's power fell by 4.3%, not 15%. The attempts were: no
``sg13g2_buf_16`` forced at the root of every gated branch (run clock-c9,
3.492 mW), the leaf clusters' drivers set to ``sg13g2_buf_4`` or
``sg13g2_buf_2`` and the leaf clusters set to 60, 75 and 150 um across
(tree stage, 3.31 to 3.54 mW against 3.33, and 150 um higher still by the
tool's own estimate), and no ``sg13g2_buf_16`` anywhere in the tree (run
clock-c13, 3.11 mW at the tree stage, but 1,056 hold cells and +0.486 ns
setup). The best layout that holds the other aims takes the buffers ahead
of the clock gates down to ``sg13g2_buf_8`` (run clock-c16, 3.420 mW). The
leaf level (1,090 buffers, their wires and 5,351 register clock pins) drew
60% of the clock tree's power in run clock-c9, and the leaf count is set by the
library's fanout limit of eight.

The spread from the earliest to the latest ``core_clk`` pin is 1.087 ns over
all pins and 0.535 ns over register clock pins alone. The memory clock pins
lead their registers by design (specification, section 8.2), by up to
0.55 ns, which is what removes their hold cells. Over registers alone the
attempts were: the tree builder's skew bound at 0.15 ns (run clock-c9,
0.550 ns), at 0.08 ns (the tree builder kept the same tree, 115 ps by its
own estimate, and reported that about 150 ps leaves room), and the router's
own tree repair on the routed layout with a skew bound of 0.10 ns, whose
round was undone as worse (984 to 1,120 ps by its count, memory pins
included). The early and late derates of 5% alone spread a 2.6 ns
insertion by 0.26 ns.

6. Worst paths and latest clock pins
=====================================

Release 1.0 was bound in setup by the counter memories' clock-to-output
(``B_DOUT`` to the read registers, +0.453 ns) and in hold by their data
inputs (+0.093 ns), and its latest clock pin was
``g_lane[3].u_lane.modify_mask[2]`` at 3.488 ns, behind the delay line and
a leaf gate 370 um from its registers. The five worst paths of release 1.1
in sign-off's reports (run signoff-r5) are listed below.

.. code-block:: text

   setup, func, slow_1p08V_125C
     +0.589  g_lane[2].u_count1.g_late_word[1].read_pick[3] -> g_entry[0].word[34]
     +0.634  g_lane[2].u_count1.g_late_word[1].read_pick[3] -> g_entry[1].word[34]
     +0.725  g_lane[2].u_count1.g_late_word[1].read_pick[3] -> g_entry[0].word[54]
   hold, func and shift, fast_1p32V_m40C
     +0.073  g_lane[2].u_count1.g_entry[0].word[31] -> u_sram.u_macro (A_DIN)
     +0.077  g_lane[2].u_count0.g_entry[0].word[7]  -> u_sram.u_macro (A_DIN)
     +0.077  g_lane[2].u_count1.g_entry[1].word[62] -> u_sram.u_macro (A_DIN)

Setup is now bound by the forwarding window of the counter loop, since the
read data gained the memory clocks' lead. Hold is still bound by the memory
inputs of the ports whose climb stopped short (lane 2 memory 1, port A, at
-0.016 ns after the tree, padded by the ECO stage).

The latest functional clock pin is ``g_lane[3].u_lane.u_mapper.bank[1]`` at
2.834 ns. Its branch runs from the root gate to a buffer 420 um east at the
lane's memories and back to the mapper's result gate in the spine, whose
registers stand 350 um further south. In scan shift the latest pin is
``u_link_snapshot.u_request_sync.stage1`` at 3.024 ns, a link register
clocked through the test clock gate.

7. Sign-off
===========

On the release layout, ``signoff run signoff/zuera.toml --record`` ended as
below (run signoff-r5).

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       13 of 13 items passed
   PASS  electrical   19 of 19 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          24 of 24 items passed
   figures: setup_slack_ns=0.5887 hold_slack_ns=0.073362 clock_latency_ns=2.6186
            cell_area_um2=5.1806e+05 ir_drop_pct=0.110 utilisation_pct=58.1
   SIGNOFF PASS zuera: 30 passed; not applicable: frozen, rebuilt, levels, record

The release runs followed on a clean checkout of commit cbb351c with an
empty build folder (run release-1.1). ``make signoff`` rebuilt the layout
in 29 minutes with a final DEF equal byte for byte to that of run
signoff-r5, passed the four view checks and the seven own checks, and ended
as below. ``signoff run signoff/zuera.toml --record`` then passed (30
passed) and left ``runs/signoff.csv`` unchanged, and ``signoff run
signoff/zuera.toml --release`` on commit 5fa99cd, which changed only
documents, passed as well.

.. code-block:: text

   make signoff:  views: 4 passed, 0 failed / 7 passed, 0 failed (own checks)
                  SIGNOFF PASS zuera: 31 passed; not applicable: frozen, rebuilt, levels
   --record:      SIGNOFF PASS zuera: 30 passed; not applicable: frozen, rebuilt, levels, record
   --release:     SIGNOFF PASS zuera: 31 passed; not applicable: frozen, rebuilt, levels

8. Kit's extra DRC rules
========================

Sign-off leaves the kit's extra DRC rules out above 10,000 cells. They were
run once on the release layout with sign-off's ``drc`` check alone, its own
output folder and a copy of the configuration with ``extra_rules = true``,
which was not committed. The GDS it read was built by the working copy from
the scripts of commit ea8c16a and equals the GDS of the release build
record for record, apart from the dates in its headers. The run took 23
minutes and passed.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1358 s
         note: not counted: 833 markers inside black boxes, where a bond pad
         meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5,
         Pad.fR_TM1, Pad.fR_TM2)

The markers by rule are listed below.

================ ======== ================================================
Rule             Markers  Where
================ ======== ================================================
Extra rules      0        the six decks of the extra rules, whole layout
Pad.fR_M2        486      bond pads on their I/O cells, the kit's cells
Pad.fR_M3 to M5  192      bond pads on their I/O cells, the kit's cells
Pad.fR_TM1       64       bond pads on their I/O cells, the kit's cells
Pad.fR_TM2       91       bond pads on their I/O cells, the kit's cells
NW.b1            460      wells inside the list memories, the kit's cells
================ ======== ================================================

No marker lies in the project's own layout, so no script changed for them.
The Pad.fR and NW.b1 markers come from the kit's own cells, which sign-off
reads as black boxes; the same 460 NW.b1 markers were seen with the
standard deck in release 1.0.

The own insertion check now reads the scan shift mode too. Run once with
its limit set to 2.9 ns on the release layout, it passed the functional
mode (2.834 ns) and failed the shift mode:

.. code-block:: text

   CLOCK FAIL  core_clk insertion 3.024 ns over the limit of 2.900 ns (with tree)
   check-clock: failed, see build/checks_bad/clock/clock_func.log and clock_shift.log

9. Not run
==========

The clock-tree power of runs clock-c3 to clock-c6 and clock-c14 was not
measured. Runs clock-c12 and clock-c13 were not signed off. The trace was
run at the slow corner only.
