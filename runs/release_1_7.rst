.. ===========================================================================
.. release_1_7.rst  Release 1.7, the derivative with margin
.. ===========================================================================

=======================================
Release 1.7, the derivative with margin
=======================================

Release 1.7 is a new layout of the two-lane derivative ``zuera_two_lane``:
release 1.3's netlist, die, pad ring and pin order at 140 MHz, with the
clock trunks' balancing moved behind the gates, the seldom open gates in the
root gates' column, and margin on hold and antennas (Zuera-RA
specification, section 16). Its layout is the derivative's power variant,
built by ``make two-lane-power`` and signed off by ``make
signoff-two-lane-power`` from a clean checkout.

.. image:: ../doc/layout_two_lane_power.png
   :width: 320px
   :alt: Final layout of zuera_two_lane, release 1.7

1. Where the power went
=======================

``make LEVEL=zuera_two_lane check-clock-power`` on release 1.3's layout,
rebuilt by ``make two-lane`` (final DEF d8f339ed...), gave the clock power
by tree part of specification section 16.1. At the slow corner both
trunks drew 0.27 mW in every workload. The ``core_clk`` trunk's chain
beyond the lanes' tap (0.098 mW) balanced the small gates at the centre and
reached four gates that the placer had put 0.3 to 0.5 mm north-east of it,
and the ``lnk_in_clk`` trunk reached the link receiver's slot gates by the
west pads only after crossing to the test multiplexer at the centre and
back. The free-running parts drew 0.39 mW in every workload, and 0.42 of
idle's 0.55 mW with the closed root gates' own power.

Release 1.3's worst hold path at the fast corner (+0.048 ns at sign-off)
ran from lane 1 memory 1's entry word register to the same memory's
``A_DIN[13]``, without a hold cell against the memory's 0.38 ns hold time.
The memory port gate's climb had stopped two levels up on a net with eight
loads, and the ECO stage had repaired hold to 0.08 ns on the plain
extraction, where sign-off takes 0.88 times the capacitance.

2. Plan and review
==================

The plan (specification, sections 16.3 and 16.4) took P1, P3, P4 and P8 of
release 1.6, added P9, the seldom open gates in the root gates' column, and
took the hold and antenna margins at their causes. P2 and P5 had nothing to
gain on this floorplan, and P10, lane 0's gate beside its lane, would move
wire from the gated tree into the trunk. The plan was reviewed from the
requirements, the specification and the plan, with its cases worked on run
tl17-r2 at corner-scaled wires against release 1.3's layout. The review
found K1 to K4 (Zuera-RA design review), all minor: the idle rule and the
savings sums were off, the slot gates kept their tap behind the centre
multiplexer, the trunk slew was over 0.15 ns on routed wires at two loads,
and the port climb counted the nets it passed over. Runs tl17-r3 and r4
carry the fixes.

3. Layout runs
==============

Every run is a full layout from release 1.3's netlist (synthesized netlist
sha256 b560f411..., equal to release 1.3's). The flow's figures are at the
final stage on wires at 1.12 (setup) and 0.88 times (hold) the extracted
capacitance; the ratios are the own power check's, in typical / slow order.

======== ============================================ ============= ============= =============
Run      Change                                       Flow setup /  x4 / full     Idle / full
                                                      hold (ns)
======== ============================================ ============= ============= =============
tl-r7    release 1.3                                  +1.655/--     42.5 / 42.7%  10.0 / 10.1%
tl17-r1  P1, P3, P4, P8, hold and antenna margins     +1.042/+0.090 41.9 / 42.0%  8.2 / 8.4%
tl17-r2  tl17-r1 and P9, the port climb over full     +1.110/+0.083 41.1 / 41.3%  8.0 / 8.1%
         nets
tl17-r3  tl17-r2 and the review's fixes, with the     +1.065/+0.098 41.0 / 41.2%  8.3 / 8.4%
         link test multiplexer in the west box (P5)
tl17-r4  tl17-r2 and the review's fixes K3 and K4     +1.146/+0.108 41.1 / 41.2%  8.0 / 8.2%
======== ============================================ ============= ============= =============

Over the four layouts x4 spans 41.0 to 42.0% at the slow corner and idle
8.1 to 8.4%, against the limits of 45% and 15%. Release 1.3's flow figure
is on the plain extraction, without the corner scaling.

Run tl17-r1 built P1, P3, P4 and P8 with the margins. The link trunk fell
from 0.141 to 0.071 mW at the slow corner, but the ``core_clk`` trunk only
from 0.131 to 0.107 mW: nine of sixteen loads moved, and the chain stayed to
reach the entry FIFO's write side, the register file's demand gate and its
two record count gates in the north-east. x4 read 42.0% at the slow corner,
0.5 points above the aim. Run tl17-r2 put those four gates into the root
gates' column (P9): fourteen of fifteen loads moved, twelve trunk buffers
went, and the ``core_clk`` trunk fell to 0.083 mW. The port climb passing
over full nets cut the hold cells from 1,011 to 876 of the ECO's first
repair, and lane 0 fell from 1.042 to 0.991 mW in x4 at the slow corner.
Sign-off's slack, clocks, electrical and frozen checks passed on tl17-r2
(setup +1.152, hold +0.097 ns), and the stricter antenna deck with lowered
limits read 175.2 of 200.

Run tl17-r3 tried the review's fixes with the link test multiplexer in the
west box, which brought the slot gates within reach of an early tap (K2).
The link trunk grew from 3.17 to 3.65 mm and from 0.079 to 0.099 mW, and
idle rose to 8.4% at the slow corner, so the multiplexer stays at the
centre. Run tl17-r4 takes the other two fixes: the trunk buffers sized to
0.14 ns on estimates (K3), and the climb walking up to six levels (K4),
which took the list memories' ports from -0.052 and -0.124 ns to +0.031
and +0.021 ns before repair. It is the release layout (final DEF sha256
806ed6ed...).

4. Power before and after
=========================

The own power check on release 1.3's layout and on the release layout (run
tl17-r4), standard cells in mW by group:

=============== ======================= ======================= ======================= =======================
Group           1.3 typical             1.7 typical             1.3 slow                1.7 slow
                full / x4 / idle        full / x4 / idle        full / x4 / idle        full / x4 / idle
=============== ======================= ======================= ======================= =======================
Clock tree      3.166 / 1.459 / 0.482   3.107 / 1.344 / 0.354   2.485 / 1.147 / 0.380   2.439 / 1.056 / 0.279
Clock gates     0.337 / 0.173 / 0.057   0.314 / 0.157 / 0.047   0.256 / 0.131 / 0.043   0.238 / 0.118 / 0.035
Registers       2.472 / 0.960 / 0.130   2.466 / 0.957 / 0.129   2.033 / 0.791 / 0.103   2.028 / 0.789 / 0.102
Other logic     0.784 / 0.280 / 0.000   0.781 / 0.279 / 0.000   0.622 / 0.222 / 0.000   0.619 / 0.221 / 0.000
Leakage         0.005 / 0.005 / 0.005   0.005 / 0.005 / 0.004   0.021 / 0.020 / 0.020   0.020 / 0.020 / 0.020
Standard cells  6.763 / 2.876 / 0.673   6.673 / 2.741 / 0.535   5.415 / 2.312 / 0.546   5.345 / 2.204 / 0.436
x4 / full       42.5%                   41.1%                   42.7%                   41.2%
Idle / full     10.0%                   8.0%                    10.1%                   8.2%
=============== ======================= ======================= ======================= =======================

Every workload is lower at both corners. By unit at the slow corner, in mW
(full / x4 / idle; a tree buffer counts to the unit whose sinks it alone
drives):

============== ======================= =======================
Unit           Release 1.3             Release 1.7
============== ======================= =======================
Lane 0         1.717 / 1.042 / 0.006   1.659 / 0.989 / 0.006
Lane 1         1.636 / 0.008 / 0.005   1.669 / 0.008 / 0.005
Link           0.685 / 0.606 / 0.152   0.679 / 0.604 / 0.134
Clock trunk    0.490 / 0.307 / 0.307   0.369 / 0.217 / 0.217
Distributor    0.352 / 0.257 / 0.007   0.392 / 0.285 / 0.004
Merger         0.373 / 0.012 / 0.001   0.392 / 0.014 / 0.001
Other units    0.161 / 0.079 / 0.068   0.185 / 0.087 / 0.068
============== ======================= =======================

The clock trunk unit gave 0.09 mW in every workload. The distributor rose
by 0.04 mW in full load and 0.03 mW in x4 with the delay cells behind its
two gates, which open on every record, and lane 1 and the merger rose by
0.02 to 0.03 mW in full load with their trees on the new placement, so
full load fell by 0.07 mW where x4 fell by 0.11 mW and idle by 0.11 mW.
The clock power by tree part before and after is listed below at the slow
corner in mW (``check-clock-power``).

========================================= ======================= =======================
Part                                      Release 1.3             Release 1.7
                                          full / x4 / idle        full / x4 / idle
========================================= ======================= =======================
``core_clk`` trunk                        0.131 / 0.131 / 0.131   0.082 / 0.082 / 0.082
``core_clk`` free-running branches        0.049 / 0.049 / 0.049   0.046 / 0.046 / 0.046
``core_clk`` root gates                   0.046 / 0.035 / 0.021   0.036 / 0.031 / 0.021
``core_clk`` gated trees and leaves       2.170 / 0.718 / 0.000   2.205 / 0.708 / 0.000
``lnk_in_clk`` trunk                      0.141 / 0.141 / 0.141   0.079 / 0.079 / 0.079
``lnk_in_clk`` free-running branches      0.049 / 0.049 / 0.049   0.051 / 0.051 / 0.051
``lnk_in_clk`` root gates                 0.021 / 0.021 / 0.011   0.020 / 0.020 / 0.011
``lnk_in_clk`` gated trees and leaves     0.114 / 0.113 / 0.000   0.135 / 0.135 / 0.000
``lnk_out_clk``, gate to the output pad   0.013 / 0.013 / 0.013   0.016 / 0.016 / 0.016
``spi_sclk`` tree                         0.007 / 0.007 / 0.007   0.007 / 0.007 / 0.007
All clock trees                           2.740 / 1.278 / 0.423   2.677 / 1.174 / 0.314
========================================= ======================= =======================

The two trunks give 0.11 mW in every workload and the root gates' own
power up to 0.01 mW, and the gated trees take back 0.06 mW in full load and
0.01 mW in x4: the core's trees on the new placement, and the delay cells
behind the link's frame and write side gates.

5. IR
=====

The own static drop runs count the SRAMs access by access and take the
supply bond pads as sources (typical corner, ``make two-lane-ir`` with
``TWO_LANE_VARIANT`` given empty for release 1.3):

=================================== ========= ================= =================
Load                                Core (mW) Release 1.3       Release 1.7
                                              VDD / VSS         VDD / VSS
=================================== ========= ================= =================
Full load                           14.48     0.108 / 0.102%    0.130 / 0.108%
1.25 times full load                18.10     0.135 / 0.128%    0.163 / 0.135%
1.25 times BIST's list pass         23.17     0.158 / 0.128%    0.156 / 0.123%
Entry stream                        27.75     0.176 / 0.163%    0.190 / 0.163%
1.25 times the entry stream         34.69     0.220 / 0.204%    0.238 / 0.204%
=================================== ========= ================= =================

The core power column is release 1.7's. The worst VDD pin moved from the
list root gate at the core centre (898, 1,214 um) to the top buffer of lane
0's root gate tree, a ``sg13g2_buf_16`` at (900, 865 um) between the lane's
memories, which drives the lane's clock from the centre column in every
cycle of full load and x4, so the drops at full load and the stream rose by
0.01 to 0.03 points with less power. Every drop stays under 0.24% against
the level's 1.6%. BIST's list pass draws 18.61 mW at the typical corner and
15.59 mW at the slow corner, 1.28 and 1.30 times full load (release 1.3:
18.80 and 15.75 mW).

Sign-off's own drop at full load on the counted basis of release 1.7's
configuration is 0.078% on VDD and 0.060% on VSS (27.17 mW in all, pads
included). The same configuration on release 1.3's layout (``-D
layout=build/zuera_two_lane --only power,ir``) gives 0.075% and 0.060%
(27.28 mW), where release 1.3's own configuration, on the analysed SRAM
basis, gave 0.056% and 0.040%.

6. Timing by class
==================

The worst slack of each class at the slow corner (wires at 1.12 times
their capacitance) and at the fast corner (0.88 times) on release 1.3's
layout and on the release layout (``scripts/path_classes.tcl``):

=========================== ========== ========== ===========================================
Class (ns)                  1.3        1.7        Worst path on the release layout
=========================== ========== ========== ===========================================
Counter memory read data    +1.018     +1.146     lane 1 memory 1 ``B_DOUT[21]`` to read word
List memory read data       +1.177     +1.285     list cell ``A_DOUT[58]`` to cell entry
Memory inputs, gate enables +1.269     +1.485     list marker head to the cell port gate
Trunk gates' enables        +1.242     +1.206     list marker head to the list root gate
Counter loop                +0.989     +1.193     lane 0 memory 1 read pick to entry word
Hold, memory inputs (fast)  +0.049     +0.116     lane 0 memory 0 entry word to ``A_DIN[17]``
Hold, output link (fast)    +0.118     +0.136     ``lnk_out_data[7]``
Hold, link inputs (shift)   +0.091     +0.108     ``lnk_in_data[5]`` to a slot word
Hold, other core (fast)     +0.104     +0.131     lane 0 ``out_stripe[3]`` to the merger
=========================== ========== ========== ===========================================

The slew at every load of a sized trunk buffer is at most 0.135 ns on
``core_clk`` and ``lnk_in_clk`` at the slow corner on 1.12 times the
capacitance, read with an STA query over the trunk nets. The pads' own
nets, whose load is the first trunk buffer's input, read 0.154 ns on
``core_clk`` (release 1.3: 0.144 ns, with a ``sg13g2_buf_8`` there) and
0.162 ns on ``lnk_in_clk`` (design review, K3). The latest ``core_clk``
register is at 2.412 ns in func and 2.504 ns in shift (release 1.3: 2.118
and 2.635 ns), and the link receiver's 54 port registers span 0.122 ns
against the 0.5 ns limit.

7. Antennas and kit decks
=========================

The ECO stage's repair on the detailed routes (``antenna_route_margin``
12) ran on every run of the variant. ``make two-lane-antenna-margin`` runs
the stricter deck once with its metal limits lowered to 50 and its via
limits to 5 and takes each gate's largest running total (480 s):

.. code-block:: text

   antenna_margin: 9248 markers, 2087 gates at or above 50 of 200 (metal) or 5 of 20 (via)
      Ratio  Limit   Share  Rule             Sum           X (um)    Y (um)  Gates  Instance/pin
     175.93    200   88.0%  Ant.b_Metal4     sum_m1_m4    676.095  1577.420      2  _09018_/B (sg13g2_nand2_1)
   ANTENNA MARGIN PASS: worst 175.9 of 200 (sum_m1_m4, 88.0%), limit 90%

The worst gate is input B of a ``sg13g2_nand2_1`` on BIST's port select
(``u_core.u_mbist.bist_port_b``). On release 1.3's GDS the same deck read
197.9 of 200 on a hold buffer's input between a slot word and the record
FIFO.

The kit's DRC runner with its extra rules (3,051 s) and the stricter
antenna deck (485 s) ran on the GDS of run tl17-r4, whose DEF (806ed6ed...)
the release build reproduced (``scripts/kit_decks.sh``). The stricter deck
marked nothing, and ``scripts/deck_markers.py`` places every marker of the
runner in the kit's cells, the same 3,693 as on release 1.3:

==================== ======= ============================================== ===========
Rule                 Markers Where                                          Release 1.3
==================== ======= ============================================== ===========
Own cells and wires  0                                                      0
Pad.fR (M2 to TM2)   833     I/O cells where the bond pad meets them        833
Pad.kR               576     bond pads                                      576
Pad.d1R              42      bond pads (40) and I/O cells (2)               42
M2.c1                2       SRAM row decoder                               2
metal1_pin_Offgrid   2,240   I/O cells (192) and SRAMs (2,048)              2,240
==================== ======= ============================================== ===========

8. Checks on the release layout
===============================

``make signoff-two-lane-power`` ran every step below on the clean clone of
commit d554540.

============================== =============================================================
Step                           Result
============================== =============================================================
Views                          4 of 4: Liberty, SDC, LEF and netlist (equivalent to the RTL)
Own checks                     8 of 8: scan shift (965 / 965 / 964 / 964), known after
                               reset, BIST with a stuck bit in each of 6 memories, clock
                               (2.412 / 2.504 ns), floorplan, power, x4 quiet pins (36),
                               capture (+2.032 / +0.112 ns)
Clock power                    releases 1.3 and 1.7, section 4 and specification 16.5
Kit-model runs                 3 of 3: BIST, scan, clock stop
Output link timing             setup at least +1.922 ns (slow), hold at least +0.128 ns (fast)
Supply vias                    65/68, 65/68, 64/64 per list memory pin, 35/40 and 32/32 per
                               counter memory pin, as release 1.3
Board power                    idle with the bit set 0.560 mW (limit 1.0 mW, aim 0.60 mW)
BIST power and IR              list pass 1.28 / 1.30 times full load; every drop under 0.24%
Antenna margin                 175.9 of 200 (at most 180)
Release 1.3 again              power, clock power, board power and IR on the counted basis
============================== =============================================================

9. Release run
==============

The clean clone's sign-off of ``signoff/zuera_two_lane_power.toml`` with
``--record`` passed every check:

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       13 of 13 items passed
   PASS  ir           2 of 2 items passed
   PASS  faults       1 of 1 items passed
   figures: ... power_mw=27.171 period_ns=7.142 setup_slack_ns=1.1439 hold_slack_ns=0.11143
   SIGNOFF PASS zuera_two_lane_power: 31 passed; not applicable: rebuilt, levels, record

The record is commit ebb69f9. ``signoff run
signoff/zuera_two_lane_power.toml --release`` then ran in the same clone on
commit ebb69f9 and ended in ``SIGNOFF PASS`` (32 passed, record compared
18 of 18, the lock and the planted late list write included).

On the way the clone rebuilt release 1.3's final DEF byte for byte
(d8f339ed...). A clean clone of commit 264cecd, which holds every change of
this release to the flow scripts of all levels, rebuilt releases 1.1, 1.2, 1.3,
1.4, 1.5 and 1.6 byte for byte (eb95d4d2..., d882dab7..., d8f339ed...,
567481e2..., 4cdec616..., 081b4101...). CI (``.ci/run`` on a clean clone of
commit be36b4f, empty HOME) passed 23 of 23 steps in 7.0 minutes, with the
variant's flow through placement.

10. Picture
===========

``doc/layout_two_lane_power.png`` is drawn by ``make LEVEL=zuera_two_lane
VARIANT=power picture`` from the release layout. It shows release 1.3's
floorplan: the four counter memories in the two west columns, the two list
memories in the south-east, and the monitor keep-out in the north-east
corner.

11. Not run
===========

* No layout of the variant was built with another thread count than 6.
* The kit decks and the antenna margin check ran on the working copy's GDS
  of run tl17-r4, whose DEF the release build reproduced; the GDS files
  differ in their header dates only.
* The power and IR figures rest on the SRAMs' abstract Liberty views and
  are estimates; the netlist runs are zero-delay.
* The variant's source checks equal release 1.3's (same RTL, bench and
  constraints), and CI runs them once, for release 1.3's configuration.
* ``[frozen]`` keeps release 1.3's ports, pins, pin order and outline. Its
  logic kind was tried once on the release layout against release 1.3's
  final DEF and failed with 3,435 changes, led by the scan tails, since the
  chains are stitched in each layout's clock-tree order. Release 1.7's
  synthesized netlist equals release 1.3's (sha256 b560f411...), and
  sign-off's equivalence and RTL checks prove the final netlist against it
  and the RTL.
* Release 1.3's own sign-off configuration stays on the analysed SRAM
  basis; its figures on the counted basis come from release 1.7's
  configuration with the layout given, and its own ``macro_mw`` was not
  taken from a run of its own.
* The sign-off's ``macro_mw`` is one figure for the four counter memories,
  so memory 0 of each lane reads about 0.26 mW high and memory 1 as much
  low.
