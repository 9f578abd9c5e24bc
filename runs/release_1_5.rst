.. ===========================================================================
.. release_1_5.rst  Release 1.5, the 160 MHz speed grade
.. ===========================================================================

====================================
Release 1.5, the 160 MHz speed grade
====================================

Release 1.5 is the four-lane chip's speed grade ``zuera_160``: release
1.2's RTL with ``core_clk`` at 6.25 ns at the slow corner, on release 1.4's
die, pad ring and pin order (Zuera-RA specification, section 14). Its
layout is built by ``make grade-160`` and signed off by ``make signoff-160``
from a clean checkout; the release layout is run g160-r4 (final DEF sha256
4cdec616...).

1. Trial
========

The RTL was synthesized at 6.25 ns (16,512 cells, 5,358 registers; release
1.2 gave 16,507 at 7.142 ns) and taken through placement and the clock tree
on release 1.4's floorplan and grid, with scan flops, clock gates, OCV and
uncertainty in (run g160-trial). ``scripts/path_classes.tcl`` sorted every
endpoint by the class of its worst path; the failing classes at the slow
corner are listed below.

=========================== ================== ==================
Class                       Placement          After the tree
=========================== ================== ==================
Counter memory read data    -0.150 ns, 171     +0.090 ns, 0
List memory read data       -0.040 ns, 27      -0.138 ns, 81
Output link (ideal clock)   -0.217 ns, 4       +0.002 ns, 0
=========================== ================== ==================

Every other class passed: the counter loop with +0.346 ns after the tree,
the reset input at its new bound of 6.25 ns with +0.681 ns, the crossings
with +1.485 ns. The list memories clocked 0.245 ns after their entry
registers, because their port gates could not climb (section 8.2): the net
above each gate was driven from a leaf buffer 530 um north of it, with no
cell within the climb's 400 um reach.

2. Plan and review
==================

The plan (specification, sections 14.1 to 14.5) gives each class its
budget at 6.25 ns and closes the list read data by letting the climb pass
over a full or far net. It was reviewed from the requirements, the
specification and the plan, with the budgets timed on run g160-r1's routed
database at corner-scaled wires. The review found G1 to G6 (Zuera-RA design
review): the reset input's padding near its bound before the ECO trim,
budgets read from corner-table values, closure claims that the reports
contradicted, power scaled on the wrong terms, stale references and
figures, and five link phases only at 6.25 ns. Each is fixed in the
specification or the scripts and covered by a run named there.

3. Layout runs
==============

Each run below is a full layout from the same netlist; the figures are the
flow's own at the final stage and, where run, sign-off's.

======== ======================================= ================ ================ ==================
Run      Change                                  Flow setup/hold  Sign-off         Outcome
======== ======================================= ================ ================ ==================
g160-r1  climb passes over full or far nets      +0.193 / +0.063  +0.075 / +0.084  clock-stop bench
                                                                                   failed at 6.25 ns
g160-r2  climb takes back a move that leaves     +0.183 / +0.062  -0.005 / +0.060  slack failed
         negative slow setup at the port
g160-r3  setup repair at 0.35 ns on nominal      +0.183 / +0.063  not run          one cell resized
         extracted wires
g160-r4  corners timed at 1.12 and 0.88 times    +0.113 / +0.066  +0.172 / +0.076  release layout
         the extracted capacitance, setup        (scaled wires)
         repair to 0.10 ns
======== ======================================= ================ ================ ==================

Run g160-r1 took the list port gates four levels up and closed the list
read data (+0.369 ns at the final stage). Its first whole sign-off passed
29 checks and failed coverage and mutants on one run of the clock-stop
bench: at 6.25 ns the core and link clocks repeat their phases every 50 ns,
which the locked bench takes as the spacing of its start-delay records, so
a record fell due in the past. The grade's copy of that bench, patched in
the build, takes the smallest multiple of the repeat of at least 10 us;
coverage (99.2% lines, 97.6% branches) and mutants (93.3%, control 100%)
then passed with the two survivors of release 1.2.

Run g160-r2 added the climb's setup check after the review (G2). The list
unit gate's fourth move left -0.127 ns at its enable before repair and was
taken back, and the flow closed at +0.183 ns. Sign-off, whose slow corner
takes 1.12 times the extracted capacitance, read -0.005 ns on a counter
loop path of lane 2's memory 1.

.. code-block:: text

   setup/func/slow_1p08V_125C -0.005332 ns (at least 0),
   u_core.g_lane[2].u_lane.u_count1.g_late_word[1].read_pick[3]$_DFF_PN0_/Q to
   u_core.g_lane[2].u_lane.u_count1.g_entry[0].word[33]$_DFF_PN0_/D;
   1 of 12210 endpoints miss

The path runs 20 gates, among them a ``nand2_1`` into 70 fF (0.65 ns) and
an ``a22oi_1`` into 77 fF (0.89 ns, 1.0 ns slew); on the flow's nominal
wires it held +0.222 ns. Run g160-r3 repaired setup to 0.35 ns on nominal
wires in the ECO stage and changed one cell, since on those wires the
repair judged the area dearer than the slack. Run g160-r4 times every
corner after routing on a copy of the extracted wires with sign-off's
capacitance factor and repairs setup there to 0.10 ns, which sized five
cells up.

4. Worst paths by class
=======================

The worst slack of each class at the slow corner, before (trial, at
placement) and after (run g160-r4, final stage, wires at 1.12 times their
capacitance), is listed below; specification section 14.4 gives every
stage.

=========================== ========= ========= =========================================
Class (ns)                  Trial     Release   Worst path on the release layout
=========================== ========= ========= =========================================
Counter memory read data    -0.150    +0.174    lane 2 memory 1 read data to read word
List memory read data       -0.040    +0.283    list unit ``A_DOUT`` to unit entry
Memory inputs, gate enables +0.761    +0.712    list marker head to list unit port gate
Counter loop                +0.678    +0.113    lane 2 memory 1 read pick to entry word
Reset input (6.25 ns)       +3.063    +0.935    ``rst_n`` to an SPI slave reset pin
Crossings (6.25 ns)         +1.540    +1.027    SPI request to answer word
Output link (link clock)    -0.217    +2.202    ``lnk_out_data``
=========================== ========= ========= =========================================

5. Power and IR
===============

The own power check simulates the final netlist on the bench at 6.25 ns
(core) and 10 ns (link) and reads the extracted wires; the standard-cell
figures in mW are below.

=========== ======== ======== ======== =============== ===============
Corner      Full     x4       Idle     x4 / full       Idle / full
=========== ======== ======== ======== =============== ===============
Typical     7.393    3.239    0.924    43.8% (45%)     12.5% (15%)
Slow        5.908    2.606    0.751    44.1% (45%)     12.7% (15%)
=========== ======== ======== ======== =============== ===============

.. code-block:: text

   x4 within 1.0 point of its limit at the slow corner; it is carried by
   lane 0 1.045 mW, link 0.725 mW, clock trunk 0.390 mW, distributor 0.265 mW
   POWER PASS  idle and x4 within their limits at the typical and slow corners

Against release 1.1's 42.5% and 10.6% at the slow corner, both ratios rise
because the shared path that x4 keeps running is mostly clock and grows
with the core clock (1.54 mW against 1.35 mW), while the lanes' power is
mostly per-record switching and grows 6% (4.25 against 4.01 mW). Board
power, on the SRAMs' counted accesses at the typical corner, is 15.27 mW
on VDD at full load, 5.24 mW in x4 and 0.955 mW idle with
``CTRL.OUT_CLK_STOP`` clear; with it set the idle board draws 0.934 mW
against the 1.0 mW target (release 1.4: 0.737 mW). The entry stream draws
30.07 mW on VDD (Zuera-RA integration notes, section 12.2).

The own IR script, with the SRAMs counted and the five supply bond pads of
each rail as sources, gave the drops below at the typical corner.

=================================== ========= ======== ======== ==========================================
Load                                Core (mW) VDD      VSS      Worst VDD pin
=================================== ========= ======== ======== ==========================================
Full load                           15.20     0.156%   0.120%   lane 3 memory 0 supply pin
1.25 times full load                19.00     0.195%   0.151%   lane 3 memory 0 supply pin
1.25 times BIST's list pass         26.88     0.294%   0.199%   merger slot register beside the lists
Entry stream                        29.99     0.257%   0.179%   merger slot register beside the lists
1.25 times the entry stream         37.49     0.321%   0.223%   merger slot register beside the lists
=================================== ========= ======== ======== ==========================================

On VSS the worst pins are a lane 0 leaf clock buffer at full load and a
clock buffer beside the list memories in BIST's list pass. BIST's list
pass draws 21.571 mW at the typical corner and 18.073 mW at the slow
corner, 1.41 and 1.44 times full load. The list memories have a via on
65 of 68 ``VSS!`` and ``VDD!`` bars and on all 64 ``VDDARRAY!`` bars from
the grid (``make grade-160-supply-vias``).

6. Checks on the release layout
===============================

``make signoff-160 GRADE_SIGNOFF_ARGS=--record`` ran on a clean clone of
commit 7d94c4e with an empty build folder. It rebuilt the grade (final DEF
4cdec616..., the same as the working run g160-r4) and release 1.4 for the
frozen table (567481e2..., with release 1.1's eb95d4d2... and 1.2's
d882dab7... on the way), then ran the steps below; each passed.

============================= =================================================================
Step                          Result
============================= =================================================================
View checks                   Liberty x3 within 12.1 ps over 122 arcs, SDC x2 within 1 ps, LEF
                              50 pins, netlist proved equal to the RTL
Scan chains                   1,340 / 1,340 / 1,339 / 1,339 flops, shifted end to end at 40 ns
Known after reset             control outputs and status registers known
BIST                          clean, and a stuck bit named alone in each of the ten memories
Clock insertion               ``core_clk`` 2.660 ns func, 3.132 ns shift (limit 3.5 ns)
Floorplan on the final DEF    utilization, outline, keep-out, pads, macros, chains, layers
Power                         idle / x4 12.5 / 43.8% typical, 12.7 / 44.1% slow
Lane quiet in x4              108 watched pins of lanes 1 to 3 unchanged after reset
Capture in test mode          +0.698 ns setup, +0.076 ns hold
Kit-model netlist runs        BIST with stuck bits, scan shift, the clock-stop runs
Output link ports             setup at least +2.109 ns (slow), hold at least +0.045 ns (fast,
                              the own script's view with all corners loaded)
Board power                   every target met; the bit-set and bit-clear runs agree
IR, SRAMs counted             every run under 1.6% (section 5)
============================= =================================================================

The sign-off run's report ended as below; ``--release`` on the record
commit af4647c follows in section 7.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  crossings    15 of 15 items passed
   PASS  frozen       4 of 4 items passed
   PASS  coverage     3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          24 of 24 items passed
   SIGNOFF PASS zuera_160: 31 passed; not applicable: rebuilt, levels, record
   setup/func/slow_1p08V_125C 0.17173 ns (at least 0), u_core.g_lane[2].u_lane.
     u_count1.g_late_word[1].read_pick[3]$_DFF_PN0_/Q to u_core.g_lane[2].u_lane.
     u_count1.g_entry[0].word[33]$_DFF_PN0_/D
   hold/shift/fast_1p32V_m40C 0.076435 ns (at least 0), lnk_in_data[12] to
     u_core.u_link_rx.g_slot[1].slot_word[12]$_DFF_PN0_/D
   drop/VDD 0.10275 % (at most 1.6), drop/VSS 0.075 % (at most 1.6)

Coverage stands at 99.2% of lines and 97.6% of branches and the mutants at
93.3% (control 100%) by the design's own bench, with the two survivors of
release 1.2: the scan-tail gate's input, which no input reaches in the RTL,
and lane 0 memory 0's BIST word gate test enable.

7. Release run
==============

``signoff run signoff/zuera_160.toml --release`` on the record commit
af4647c, in the same clone, ended as below. Every bench run of the
configuration ran at ``+period_ns=6.25``, the clock-stop bench's included,
and the planted late list write was caught in the grade's configuration.

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  bench        17 of 17 items passed
   PASS  slack        42 of 42 items passed
   PASS  frozen       4 of 4 items passed
   PASS  faults       1 of 1 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS zuera_160: 32 passed; not applicable: rebuilt, levels

Release 1.4's layout and the derivative's rebuild from clean clones byte for
byte with the grade's scripts in: release 1.1 eb95d4d2..., 1.2 d882dab7...
and 1.4 567481e2... in the release clone (commit 7d94c4e), release 1.3
d8f339ed... in a clone of commit 0b58e6f (``make two-lane``), whose layout
scripts are those of the release commit. The memory clock climb's new
settings and the corners' wire capacitance are off at those levels.

8. Kit decks
============

The kit's DRC runner with its extra rules and the stricter copy of its
antenna deck ran by ``scripts/kit_decks.sh`` (``make grade-160-kit-decks``)
on the GDS of the working run g160-r4 (GDS sha256 131e6eae..., DEF
4cdec616..., the release build's DEF), top cell ``zuera``. The runner took
5,823 s with its extra rules on one thread, the stricter deck 697 s.
``scripts/deck_markers.py`` placed every marker by the DEF's instance
boxes; the table is release 1.4's, rule for rule and count for count.

==================== ======= ============================================== ==============
Rule                 Markers Where                                          Release 1.4
==================== ======= ============================================== ==============
Pad.fR (six layers)  833     inside the I/O cells (recommendation)          833
Pad.kR               576     inside the bond pads (recommendation)          576
Pad.d1R              4       inside the bond pad cell (recommendation)      4
M2.c1                2       SRAM row decoder (``RM_IHPSG13_2P_ROWDEC6``)   2
metal1_pin_Offgrid   2,240   pins of the I/O cells (192) and the SRAMs      2,240
                             (2,048)
Stricter antenna     0                                                      0
Own cells and wires  0                                                      0
==================== ======= ============================================== ==============

The stricter deck ran once more with its limits lowered to 50 for metal and
5 for vias (a rule-values file with the kit's values and those four
changed, given as both rule files, 700 s). It marked 13,181 shapes, and the
highest cumulative ratio is 199.4 of 200 (``sum_m1_m4``), on input A of
``hold7670`` (``sg13g2_dlygate4sd3_1``, net ``u_core.u_link_tx.out_data[4]``,
at 1454.1, 1741.4 um), one of the output link's hold cells by the east pads;
release 1.4's was 179.8. No gate lies at 200 or above, so the deck passes,
with 0.6 of margin on that gate.

9. Picture
==========

``make grade-160`` draws the release layout into ``doc/layout_160.png``
(OpenROAD, without wires, grid and fill cells). It shows release 1.4's
floorplan: the counter memories upright in four lane columns, the list
memories in the upper middle, the keep-out in the north-east corner and the
logic in the spine and middle strip.

10. Not run
===========

* No layout of the grade was built with another thread count than 6; the
  runs repeat at that count only.
* The kit decks and the lowered-limit antenna run ran once, on the working
  copy's GDS of run g160-r4, whose DEF the release build reproduced.
* No SRAM was simulated with timing: the netlist runs are zero-delay, and
  the power and IR figures rest on the SRAMs' abstract Liberty views.
* The workloads and cases did not run on the kit's cell models, as for the
  earlier releases; BIST, scan shift and the clock-stop runs did.
* The locked clock-stop bench does not run at 6.25 ns (section 3); its
  patched copy does, and the locked one still runs at 7.142 ns for the
  releases at 140 MHz.

