.. ===========================================================================
.. release_1_6.rst  Release 1.6, power recovery of the 160 MHz grade
.. ===========================================================================

================================================
Release 1.6, power recovery of the 160 MHz grade
================================================

Release 1.6 is a new layout of the 160 MHz grade ``zuera_160``: release
1.5's netlist, die, pad ring and pin order, with the clock trunks' balancing
moved behind the gates and the output link's units beside the output pads
(Zuera-RA specification, section 15). Its layout is the grade's power
variant, built by ``make grade-160-power`` and signed off by ``make
signoff-160-power`` from a clean checkout.

1. Where the power went
=======================

``make LEVEL=zuera_160 check-clock-power`` on release 1.5's layout (run
g160-r4, final DEF 4cdec616...) gave the clock power by tree part that
specification section 15.1 lists. At the slow corner the ``core_clk`` trunk
drew 0.213 mW in every workload, 0.138 mW of it in a balancing chain of up
to ten buffers at the core centre that delayed the small gated trees to the
lanes' latency, and the ``lnk_in_clk`` trunk 0.196 mW, with 0.137 mW in a
north branch and forwarded clock that served only the transmitter's
registers and the output clock stop, placed at the top of the core. The
free-running clock of idle was 0.610 of 0.751 mW. The same check's report
gives every trunk cell with its place, depth and power.

2. Plan and review
==================

The plan (specification, sections 15.3 and 15.4) took P1 to P4: the trunk
delay behind the gates, the output link's units in the east box, P1 on the
link clock and the trunk buffers sized to their loads. It was reviewed from
the requirements, the specification and the plan, with the cases worked on
run pr160-r2 at corner-scaled wires against release 1.5's layout. The
review found H1 to H4 (Zuera-RA design review): the restore tolerance was
not met and not reported, the trunk slew limit was missed on one tap, P1's
saving was overstated because the cells ahead of free branches run in
idle, and the claim of unchanged insertion was false. Runs pr160-r3 to r5
carry the fixes.

3. Layout runs
==============

Every run is a full layout from release 1.5's netlist. The flow's figures
are at the final stage on wires at 1.12 (setup) and 0.88 times (hold) the
extracted capacitance; the ratios are the own power check's, in
typical / slow order.

======== ===================================== ============= ============= ============= ===========
Run      Change                                Flow setup /  x4 / full     Idle / full   Insertion
                                               hold (ns)                                 func/shift
======== ===================================== ============= ============= ============= ===========
pr160-r1 P1 on ``core_clk``, P2                +0.192/+0.074 41.7 / 42.1%  9.3 / 9.6%    2.952/3.131
pr160-r2 P1 to P4, common shift                +0.195/+0.062 41.6 / 41.9%  9.0 / 9.3%    2.879/2.987
pr160-r3 review fixes H1 and H2                +0.149/+0.070 42.1 / 42.4%  9.7 / 9.9%    2.779/2.909
pr160-r4 P8: free branches keep the early      +0.199/+0.074 41.5 / 41.8%  8.6 / 8.9%    2.784/2.936
         clock
pr160-r5 antenna repair on the detailed routes +0.199/+0.074 41.5 / 41.8%  8.6 / 8.9%    2.784/2.936
pr160-r6 the link receiver's port registers    +0.098/+0.095 41.4 / 41.7%  8.6 / 8.9%    2.816/2.957
         keep their delay
pr160-r7 setup repair to 0.15 ns               +0.187/+0.099 41.4 / 41.7%  8.6 / 8.9%    2.813/2.957
======== ===================================== ============= ============= ============= ===========

Over the seven layouts x4 spans 0.7 points at each corner and idle 1.0
point, against 3.3 and 6.1 points of margin to the limits on the release
layout.

Run pr160-r1 moved the ``core_clk`` gates onto the earliest trunk nets and
put the output link's units into the east box. The core trunk fell from
0.213 to 0.099 mW and the link trunk, free branches and forwarded clock
from 0.287 to 0.183 mW at the slow corner; the moves loaded one
sg13g2_buf_2 with eight gates, so every gate came 0.2 to 0.3 ns later than
its aim and the latest pin in func went to 2.952 ns. Run pr160-r2 sized the
trunk buffers to their loads, kept one common shift, and took the link
clock's gates too; sign-off's slack read +0.202 / +0.075 ns.

Run pr160-r3 took the review's fixes H1 and H2. With the reach counted to a
tap's driver, lanes 1 and 3 stayed on their own tap and the trunk kept two
more buffers, and the finer restore added cells ahead of the free branches:
x4 rose to 42.4% at the slow corner, 0.1 point under the aim. The cells
ahead of the free branches and trunk registers drew about 0.07 mW there in
every workload, so run pr160-r4 left those branches on the early clock
(P8) and let the hold repair pad their paths, and the forwarded clock's
gate, whose smallest step is about 100 ps, set the tolerance to 50 ps. Run
pr160-r5 added the antenna repair on the detailed routes (section 7).

Sign-off's clocks check failed on run pr160-r5: the link receiver's
captures of ``lnk_in_valid`` and ``lnk_in_sop`` stand on a free branch,
which P8 had left 0.63 ns ahead of the slot words behind the gates, against
the 0.5 ns port skew limit.

.. code-block:: text

   fail port_skew/func/slow_1p08V_125C/lnk_in_clk: 0.63105 ns (at most 0.5),
   u_core.u_link_rx.beat_valid$_DFF_PN0_/CLK at 1.625, mean 2.256;
   2 of 64 port registers over

Run pr160-r6 keeps the delay of any free branch that clocks a register named
in the level's ``free_branch_kept`` (the link receiver's two captures), and
the clocks check passed. Its sign-off slack was +0.078 ns of setup (+0.096
hold), on a lane 2 counter loop path, where the flow's scaled wires read
+0.098 ns after the ECO's repair to 0.10 ns, so run pr160-r7 repairs to
0.15 ns there: sign-off +0.193 / +0.096 ns, the release layout (final DEF
sha256 081b4101...).

4. Power before and after
=========================

The own power check on release 1.5's layout (run g160-r4) and on the
release layout (run pr160-r7), standard cells in mW by group:

=============== ======================= ======================= ======================= =======================
Group           1.5 typical             1.6 typical             1.5 slow                1.6 slow
                full / x4 / idle        full / x4 / idle        full / x4 / idle        full / x4 / idle
=============== ======================= ======================= ======================= =======================
Clock tree      3.873 / 1.767 / 0.694   3.590 / 1.480 / 0.407   3.044 / 1.390 / 0.548   2.820 / 1.163 / 0.321
Clock gates     0.409 / 0.195 / 0.082   0.378 / 0.166 / 0.056   0.311 / 0.149 / 0.062   0.285 / 0.125 / 0.042
Registers       2.430 / 0.991 / 0.141   2.420 / 0.986 / 0.140   1.990 / 0.818 / 0.113   1.981 / 0.812 / 0.111
Other logic     0.675 / 0.279 / 0.000   0.666 / 0.287 / 0.000   0.534 / 0.221 / 0.000   0.528 / 0.227 / 0.000
Leakage         0.007 / 0.006 / 0.006   0.006 / 0.006 / 0.006   0.029 / 0.029 / 0.029   0.029 / 0.029 / 0.028
Standard cells  7.393 / 3.239 / 0.924   7.060 / 2.925 / 0.610   5.908 / 2.606 / 0.751   5.643 / 2.356 / 0.502
x4 / full       43.8%                   41.4%                   44.1%                   41.7%
Idle / full     12.5%                   8.6%                    12.7%                   8.9%
=============== ======================= ======================= ======================= =======================

Every workload is lower at both corners. By unit at the slow corner, in mW
(full / x4 / idle; a tree buffer counts to the unit whose sinks it alone
drives):

============== ======================= =======================
Unit           Release 1.5             Release 1.6
============== ======================= =======================
Lane 0         1.045 / 1.045 / 0.006   0.997 / 0.997 / 0.006
Lanes 1 to 3   3.209 / 0.021 / 0.018   3.195 / 0.025 / 0.018
Link           0.814 / 0.725 / 0.202   0.770 / 0.679 / 0.169
Clock trunk    0.390 / 0.390 / 0.390   0.216 / 0.216 / 0.216
Distributor    0.287 / 0.265 / 0.004   0.347 / 0.324 / 0.004
Registers      0.069 / 0.069 / 0.057   0.047 / 0.047 / 0.036
Other units    0.094 / 0.092 / 0.077   0.070 / 0.068 / 0.055
============== ======================= =======================

The distributor rose with the delay cells behind its two gates, which open
on every record in full load and x4. The clock power by tree part is in specification section 15.5: the
trunks and the forwarded clock give 0.22 mW of the 0.25 mW saved in every
workload.

5. IR
=====

The own static drop runs count the SRAMs access by access and take the
supply bond pads as sources (typical corner):

=================================== ========= ================= =================
Load                                Core (mW) Release 1.5       Release 1.6
                                              VDD / VSS         VDD / VSS
=================================== ========= ================= =================
Full load                           14.87     0.156 / 0.120%    0.164 / 0.120%
1.25 times full load                18.59     0.195 / 0.151%    0.204 / 0.150%
1.25 times BIST's list pass         26.59     0.294 / 0.199%    0.289 / 0.213%
Entry stream                        29.54     0.257 / 0.179%    0.267 / 0.181%
1.25 times the entry stream         36.92     0.321 / 0.223%    0.333 / 0.226%
=================================== ========= ================= =================

The core power column is release 1.6's. The worst VDD pin moved from lane
3's memory supply to a fanout buffer at the core centre (982.5, 1288.8
um), beside the trunk's last buffers and the delay cells, so the drops at
full load and the stream rose by 0.01 points with less power. BIST's list
pass draws 21.33 mW at the typical corner and 17.89 mW at the slow corner,
1.43 and 1.45 times full load.

6. Timing by class
==================

The worst slack of each class at the slow corner (wires at 1.12 times
their capacitance) and at the fast corner (0.88 times) on the release
layout, against release 1.5's (``scripts/path_classes.tcl``):

=========================== ========== ========== ===========================================
Class (ns)                  1.5        1.6        Worst path on the release layout
=========================== ========== ========== ===========================================
Counter memory read data    +0.174     +0.187     lane 0 memory 1 read data to read word
List memory read data       +0.283     +0.315     list unit ``A_DOUT`` to unit entry
Memory inputs, gate enables +0.712     +0.253     list marker head to list unit port gate
Trunk gates' enables        +0.607     +0.290     list marker head to the list root gate
Counter loop                +0.113     +0.212     lane 3 memory 1 read word to entry valid
Reset input (6.25 ns)       +0.935     +0.629     ``rst_n`` to the link reset bypass
Hold, memory inputs (fast)  +0.089     +0.099     lane 1 memory 0 entry word to ``A_DIN``
Hold, output link (fast)    +0.101     +0.115     ``lnk_out_data[4]``
=========================== ========== ========== ===========================================

The trunk gates' enables lost up to 0.3 ns since the gates take their clock
up to 1.6 ns earlier, and keep +0.290 ns. The slew at every trunk load is at
most 0.142 ns on ``core_clk`` and 0.169 ns on ``lnk_in_clk`` at the slow
corner on 1.12 times the capacitance (release 1.5: 0.153 and 0.186 ns),
read with an STA query over the trunk nets.

7. Antennas and kit decks
=========================

The ECO stage's repair on the detailed routes (``antenna_route_margin``
12) added 11 bridges on run pr160-r5 and 0 markers remained in the
router's own check. ``make GRADE_VARIANT=power grade-160-antenna-margin``
runs the stricter deck once with its metal limits lowered to 50 and its
via limits to 5 and takes each gate's largest running total (648 s):

.. code-block:: text

   antenna_margin: 13756 markers, 3005 gates at or above 50 of 200 (metal) or 5 of 20 (via)
      Ratio  Limit   Share  Rule             Sum           X (um)    Y (um)  Gates  Instance/pin
     175.94    200   88.0%  Ant.b_Metal4     sum_m1_m4   1387.025  1656.600      2  _12937_/A (sg13g2_nor2_1)
   ANTENNA MARGIN PASS: worst 175.9 of 200 (sum_m1_m4, 88.0%), limit 90%

On release 1.5's GDS the same check gives 199.4 of 200 on the output link
hold cell ``hold7670`` and fails. The router's own antenna figure for that
pin was 199.37 too, and the global-route repair with margins of 15, 20 and
30 left it there, since the ECO stage routes those nets again and the
detailed route repairs only to the limit.

The kit's DRC runner with its extra rules (5,157 s) and the stricter
antenna deck (643 s) ran on the release layout's GDS (sha256 31f9e469...,
DEF 081b4101..., ``make GRADE_VARIANT=power grade-160-kit-decks``). The
stricter deck marked nothing, and ``scripts/deck_markers.py`` places every
marker of the runner in the kit's cells, the same 3,655 as on releases 1.4
and 1.5:

==================== ======= ============================================== ===========
Rule                 Markers Where                                          Release 1.5
==================== ======= ============================================== ===========
Own cells and wires  0                                                      0
Pad.fR (M2 to TM2)   833     I/O cells where the bond pad meets them        833
Pad.kR               576     bond pads                                      576
Pad.d1R              4       bond pads                                      4
M2.c1                2       SRAM row decoder                               2
metal1_pin_Offgrid   2,240   I/O cells (192) and SRAMs (2,048)              2,240
==================== ======= ============================================== ===========

8. Checks on the release layout
===============================

``make signoff-160-power`` ran every step below on the clean clone of
commit d9b9e97.

============================== =============================================================
Step                           Result
============================== =============================================================
Views                          4 of 4: Liberty, SDC, LEF and netlist (equivalent to the RTL)
Own checks                     8 of 8: scan shift (1,340 / 1,340 / 1,339 / 1,339), known after
                               reset, BIST with a stuck bit in each of 10 memories, clock
                               (2.813 / 2.957 ns), floorplan, power, x4 quiet pins (108),
                               capture (+1.445 / +0.097 ns)
Clock power                    releases 1.5 and 1.6, section 4 and specification 15.5
Kit-model runs                 3 of 3: BIST, scan, clock stop
Output link timing             setup at least +2.053 ns (slow), hold at least +0.128 ns (fast)
Supply vias                    65/68, 65/68, 64/64 per list memory pin, 35/40 and 32/32 per
                               counter memory pin, as release 1.5
Board power                    idle with the bit set 0.643 mW (limit 1.0 mW)
BIST power and IR              list pass 1.43 / 1.45 times full load; every drop under 1.6%
Antenna margin                 175.9 of 200 (at most 180)
============================== =============================================================

9. Release run
==============

The clean clone's sign-off of ``signoff/zuera_160_power.toml`` with
``--record`` passed every check:

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       13 of 13 items passed
   PASS  ir           2 of 2 items passed
   PASS  faults       1 of 1 items passed
   figures: ... power_mw=27.602 period_ns=6.25 setup_slack_ns=0.19315 hold_slack_ns=0.096445
   SIGNOFF PASS zuera_160_power: 31 passed; not applicable: rebuilt, levels, record

Sign-off's own drop at full load is 0.117% on VDD and 0.074% on VSS
(release 1.5: 0.103% and 0.075%), and the planted late list write is
caught at 6.25 ns. The record is commit 266cecf. ``signoff run
signoff/zuera_160_power.toml --release`` then ran in the same clone on
commit 266cecf and ended in ``SIGNOFF PASS`` (32 passed, record compared
18 of 18, the lock and the planted late list write included).

On the way the clone rebuilt release 1.1's, 1.2's, 1.4's and 1.5's final
DEFs byte for byte (eb95d4d2..., d882dab7..., 567481e2..., 4cdec616...),
and a clean clone of d9b9e97 rebuilt release 1.3's with ``make two-lane``
(d8f339ed...). CI (``.ci/run`` on a clean clone of commit 27b732a, empty
HOME) passed 22 of 22 steps in 6.8 minutes, with the variant's flow
through placement and the clock power and antenna margin cases.

10. Picture
===========

``doc/layout_160_power.png`` is drawn by ``make LEVEL=zuera_160
VARIANT=power picture`` from the release layout. It shows release 1.5's
floorplan; the cells of the output link now fill the east end of the
middle strip.

11. Not run
===========

* No layout of the variant was built with another thread count than 6.
* The kit decks and the antenna margin check ran on the working copy's GDS
  of run pr160-r7, whose DEF the release build reproduced.
* The power and IR figures rest on the SRAMs' abstract Liberty views and
  are estimates; the netlist runs are zero-delay.
* The variant's source checks equal release 1.5's (same RTL, bench and
  constraints) and CI runs them once, for release 1.5's configuration.
* ``[frozen]`` keeps release 1.5's ports, pins, pin order and outline.
  Its logic kind was tried once on the release layout against release
  1.5's final DEF and failed with 4,867 changes; the five it names are the
  four scan tails and a register whose cell or an input differs. The chains
  are stitched in each layout's clock-tree order, so most of the 5,358
  registers take another scan input; the other changes were not listed
  one by one. The logic kind is not in the configuration. Release 1.6's
  synthesized netlist equals release 1.5's (sha256 1bb01abb...), and
  sign-off's equivalence and RTL checks prove the final netlist against it
  and the RTL.
* The sign-off's SRAM figure (``macro_mw``) is release 1.5's, since the
  memories' accesses and clocks are the same logic's; it was not taken
  again from the variant's own run.
