.. ===========================================================================
.. release_history.rst  Zuera-RA releases 1.0 to 1.9 and their figures
.. ===========================================================================

========================
Zuera-RA release history
========================

Releases 1.0, 1.1, 1.2 and 1.4 are the four-lane chip, level ``zuera``,
with its core at 140 MHz. Release 1.2 is built on release 1.1's final
database and release 1.4 on release 1.2's. Release 1.3 is the two-lane
derivative, level ``zuera_two_lane``, built from release 1.2's RTL.
Release 1.5 is the four-lane chip's 160 MHz grade, level ``zuera_160``, on
release 1.4's die and pads. Releases 1.6 and 1.7 are new layouts of the
grade and of the derivative, and release 1.8 lays out all three levels anew
from one mended RTL. Release 1.9 sets the core rings of all three 5 um
apart. Releases 1.1 to 1.7 are built at commit 55adc76 and release 1.8 at
commit 1803894.

1. Releases 1.0 and 1.1
=======================

Release 1.0 was signed off on the layout of commit 6ba0220, with the
release sign-off on commit 0641f47 (run record "Release sign-off (1.0)").
Release 1.1 rebuilt the clock structure and was signed off on the layout
of commit ea8c16a, with the release sign-off on commit 5fa99cd (run record
"Clock structure of release 1.1 and its sign-off").

Two aims of release 1.1 were missed. The clock tree's power fell by 4.3%,
not 15%, and the spread of ``core_clk`` pins over registers is 0.54 ns
against 0.40 ns. Each was tried three ways (run record, section 5).

``make signoff`` still builds and signs off release 1.1 alone. After the
two-lane level's changes to the shared scripts, a clean clone of commit
978def0 rebuilt release 1.1's and release 1.2's final DEFs byte for byte
(``make finish`` and ``make eco-finish``), and clean clones of commits
ef2604b (after release 1.3's changes) and b745c64 (release 1.4, section
4.3) did the same.

2. Release 1.2
==============

2.1 Change
----------

Release 1.2 is an ECO on the layout of release 1.1 that adds
``CTRL.OUT_CLK_STOP``, a control bit that stops the forwarded output clock
``lnk_out_clk`` while no entry is sent (Zuera-RA specification, section
11). With the bit at its reset value of 0 the ports behave as in release
1.1.

The ECO adds 51 cells to the release 1.1 layout: 9 new registers and
gates, 16 cells of the logic patch, 21 delay cells for hold (18 at the
output link, 3 on scan hops into the new registers) and 5 buffers on long
scan and enable wires. No release 1.1 cell moved or was removed, and one
clock buffer was sized down to its new load. The sign-off configuration
of release 1.2 includes the same locked limits and holds the pins, their
order, the outline, the placement and the clock trees to release 1.1
(``[frozen]``). The plan was reviewed before the RTL was written (design
review, E1 to E11). The run record "Forwarded clock stop of release 1.2,
built as an ECO" gives the runs, the figures and what was not run.

2.2 Targets and results
-----------------------

The targets are listed below against the figures of the release 1.2
sign-off run on the layout built from commit eaa90e8 (run release-1.2,
``SIGNOFF PASS``). The power figures come from the own power checks on the
same layout. They rest on the bench's activity and, for the SRAMs, on
their abstract Liberty views, and are estimates.

======================== ================================== ================================
Target                   Limit                              Measured
======================== ================================== ================================
Core clock, slow corner  7.142 ns, 5% OCV, 0.21 ns          setup slack +0.596 ns (worst of
                         uncertainty                        both modes and three corners)
Hold, fast corner        0.05 ns uncertainty                hold slack +0.073 ns
Insertion delay          at most 3.5 ns                     2.84 ns to the latest pin with
                                                            5% late derate (3.07 ns in scan
                                                            shift)
Record rate              one record per 4 link cycles, none 4.0 link cycles per record,
                         dropped or lost                    0 dropped, 0 lost
Idle power               at most 15% of full load           10.4% typical, 10.7% slow
x4 power                 at most 45% of full load           42.3% typical, 42.6% slow
Static IR drop           at most 1.6% at full-load power    0.110% per rail
Unused-lane SRAM enables no toggle                          none of 108 pins moves
Cells                    at most 62,000 (31,000 planned)    15,565 logic cells
Core outline and die     fixed at RTL freeze                unchanged (frozen against
                                                            release 1.1)
Monitor keep-out         a quarter of the core width        empty below TopMetal1
DRC and LVS              no violation                       none
======================== ================================== ================================

The targets of the ECO itself are listed below. Board power counts both
supplies at the typical corner, with 10 pF on every output.

======================== ================================== ================================
Target                   Limit                              Measured
======================== ================================== ================================
Idle board power, bit    at most 1.0 mW                     0.737 mW (18.116 mW with the
set                                                         bit clear)
IOVDD in x4, bit set     at most 2.0 mW                     0.035 mW (17.385 mW clear)
Bit clear                every workload figure within 2% of VDD +0.15 to +1.21%, IOVDD
                         release 1.1                        -0.11 to +0.04%
Entry stream             reported                           53.6 mW clear, 53.3 mW set
                                                            (typical, both supplies)
Output link ports        met, gate in the forwarded path    setup +2.11 ns, hold +0.135 ns
                                                            (final stage's extraction)
Latest ``core_clk`` pin  unchanged within 10 ps             func +6 ps; shift +42 ps,
                                                            MISSED (section 2.5)
Cells                    added, removed, resized, moved     51, 0, 1, 0
                         reported, none moved or removed
Capture, test mode       setup and hold met                 setup +1.458 ns, hold +0.073 ns
======================== ================================== ================================

2.3 Sign-off
------------

From a clean clone with an empty build folder, ``make signoff`` on commit
67546c4 rebuilt release 1.1 to the same final DEF (views 4 of 4, own
checks 8 of 8, ``SIGNOFF PASS``, 31 passed). On commit eaa90e8, whose
changes since touch only the ECO's scripts, ``make signoff-eco
ECO_SIGNOFF_ARGS=--record`` then built release 1.2 on that database. It
ran the view checks (4 of 4), the own checks (8 of 8), the clock-stop
bench with its mutants and its netlist runs, the board power and the whole
release 1.2 sign-off (``signoff/zuera_eco.toml``), which ended in
``SIGNOFF PASS`` (30 passed) and wrote the record. ``signoff run
signoff/zuera_eco.toml --release`` on commit 3b19465 (the record and
documents since eaa90e8) then ended in ``SIGNOFF PASS`` (31 passed, record
compared), in both modes at the slow, typical and fast corners (run
release-1.2).

2.4 Hand-off checks
-------------------

The hand-off checks that release 1.2's records lacked were run on its
release build (run record "Hand-off checks of release 1.2"). The kit's
extra DRC rules and its stricter antenna deck ran on its GDS. They placed
no marker in the project's own cells or wires, and none came from the
stricter antenna deck, whose worst ratio is 179.8 against 200. The 833 pad
markers, 582 entries of the extra rules and 2,240 off-grid pin markers lie
inside the kit's pads and SRAMs. BIST, scan shift and the eight clock-stop
runs ran on the final netlist with the kit's own cell models (all pass,
nothing unknown after reset). The draw's BIST word gate survivor was run
with exactly that mutant on, and four of the eight own clock-stop runs
caught it. The planted late list write is now also in release 1.2's
configuration (``faults`` passes there). None of these checks changed the
layout. ``make signoff-eco ECO_SIGNOFF_ARGS=--release`` on a clean clone
of commit f8c2e54 then rebuilt release 1.2 and ended in ``SIGNOFF PASS``
(31 passed, record compared, the planted fault caught).

2.5 Open after release 1.2
--------------------------

The latest ``core_clk`` pin in scan shift moved by 42 ps (3.024 to
3.066 ns), against the aim of 10 ps. The new unit's state registers sit
behind its state gate in the link clock's branch, which is the deepest
part of the tree in scan shift. Three placements of the gate were tried
(run record "Forwarded clock stop of release 1.2, built as an ECO",
section 5). Release 1.1's own pins moved by 5 ps at most.

The clock pins of the memory port gates that climbed to long nets have
0.140 to 0.143 ns of slew at the typical corner against the 150 ps limit
(design review, C1). Sign-off's ``clocks`` group passes.

In the release 1.2 draw the scan-tail gate input survives every run, as no
input reaches it in the RTL (Zuera-RA specification, section 10.4). The
BIST word gate survivor fails only the own clock-stop runs, not the locked
bench.

The own IR script on release 1.2's layout reads 1.496% on VDD and 2.126%
on VSS at 1.25 times BIST's list pass with the SRAMs counted, over the
1.6% limit on VSS, at the list memories' pins. Release 1.2's layout stays
as released, and release 1.4 removes the cause (section 4).

3. Release 1.3, the two-lane derivative
=======================================

3.1 Change
----------

``zuera_two_lane`` serves the four DQ nibbles with two lanes, each taking
two nibbles at the same record rate, with two counter memories per lane
split by nibble and the two list memories (Zuera-RA specification, section
12). Pads, pin order, interface and register map are those of the
four-lane chip (``ID`` reads 2 lanes), and release 1.2's
``CTRL.OUT_CLK_STOP`` is in its RTL. It is built from its own synthesis of
release 1.2's RTL with the define ``ZUERA_LANES=2`` (``make two-lane``) and
signed off by ``signoff/zuera_two_lane.toml`` under its own locked limits.
Release 1.3 is the level's first release. Its picture is
``doc/layout_two_lane.png``, drawn from the release layout.

Release 1.3 changes the first pass's layout, not its RTL. The link
receiver's slot words stand by the west pads, the link units' clock gates
beside their registers, and the list memories' supply straps reach both
halves of their arrays (run record "Release 1.3 of the two-lane
derivative"). The first pass was reviewed before layout (design review, T1
to T8), and release 1.3 changes no architecture.

3.2 Targets and results
-----------------------

The targets are listed below against the release sign-off and the own
checks on the layout that ``make two-lane`` builds from commit 45f24d4
(run tl-r7, recorded with ``--record`` in commit ef2604b, ``--release`` on
a clean clone of that commit). Power figures rest on the bench's activity
and the SRAMs' abstract Liberty views, and are estimates.

======================== ================================== ================================
Target                   Limit                              Measured
======================== ================================== ================================
Setup, slow / hold, fast 0.21 / 0.05 ns uncertainty, 5% OCV +1.029 / +0.048 ns, both modes
Record rate              one record per 4 link cycles, none 4.0 link cycles per record, 0
                         dropped or lost, both lanes full   dropped, 0 lost
Lane input to list write at most 10 core cycles             10 (nibble 2's unit entry)
Insertion delay          at most 3.5 ns                     2.118 ns func, 2.635 ns shift
Idle power               at most 15% of full load           10.0% typical, 10.1% slow
x4 power                 at most 45% of full load (aim of   42.5% typical, 42.7% slow,
                         the release: 42.5%)                aim MISSED at the slow corner
Full, x4, idle cells     reported                           6.763, 2.876, 0.673 mW typical;
                                                            5.415, 2.312, 0.546 mW slow
Idle board power, bit    at most 1.0 mW                     0.698 mW
set
Static IR drop           at most 1.6% at full-load power,   0.056% VDD, 0.040% VSS (sign-off);
                         and at 1.25 times BIST's list pass 0.143% VDD, 0.115% VSS (own)
Die area                 at most 4,103,000 um2              4,102,501 um2
Cells                    at most 46,000 (23,000 planned)    10,951 logic cells
Macros                   6, all under BIST                  6, each stuck bit named
DRC, LVS, antennas,      pass                               pass (sign-off), chains 965,
keep-out, chains, unused                                    965, 964, 964, lane 1 quiet in
lane                                                        x4
Kit's extra DRC rules,   markers placed and explained       none in own cells and wires;
stricter antenna deck                                       3,693 in the kit's pads, bond
                                                            pads and SRAMs; antenna worst
                                                            197.9 of 200
======================== ================================== ================================

The x4 aim of 42.5% was missed at the slow corner after three layouts that
each addressed a measured cause. The free-running clock trees and lane 0's
root gate tree hold it (Zuera-RA specification, section 12.15). Layouts
with placement rules of no bearing on x4 read 42.5 to 42.9%, and the
layout does not change with the thread count.

3.3 Sign-off
------------

On the layout that ``make two-lane`` builds from commit 45f24d4 (run
tl-r7) the whole sign-off of ``signoff/zuera_two_lane.toml`` ended in
``SIGNOFF PASS`` with ``--record`` (30 passed, commit ef2604b). A clean
clone of commit ef2604b with an empty build folder then rebuilt that
layout byte for byte (final DEF sha256 d8f339ed...). It passed the view
checks (4 of 4) and the own checks (8 of 8), the board power, BIST's power
and the IR drop at 1.25 times it, and the kit-model netlist runs.
``signoff run signoff/zuera_two_lane.toml --release`` there ended in
``SIGNOFF PASS`` (30 passed, record compared 18 of 18) in both modes at
the slow, typical and fast corners. The lock check, with no lock folder
beside the clone, was not applicable there and passed in the working copy.
The kit's DRC runner with its extra rules and the stricter antenna deck
ran on the release GDS (run record "Release 1.3 of the two-lane
derivative", section 3).

3.4 Open after release 1.3
--------------------------

The sign-off hold slack is +0.048 ns at the fast corner (+0.086 ns on the
first pass), and the worst gate in the stricter antenna deck reads 197.9
against 200. The draw leaves three survivors: the scan-tail input and two
of bit 3 of BIST's pass count, which five passes never set. The level's
sign-off figures stay on the analysed SRAM basis. Its own IR figures on
the counted basis are 0.158% and 0.128% at 1.25 times BIST's list pass
(Zuera-RA specification, section 12.13).

4. Release 1.4, a metal-only ECO
================================

4.1 Change
----------

Release 1.4 joins the list memories' supply straps to both halves of each
array on release 1.2's layout, with Metal5 and Via4 alone (Zuera-RA
specification, section 13). Its netlist, placement, clock trees and pins
are release 1.2's, so every timing, power and test figure of release 1.2
in section 2.2 holds for it unchanged, and was measured again on its
layout.

Release 1.4 changes the Metal5 and Via4 masks only. 128 list memory
straps grow by 0.27 um onto the second half of each array, and 30,784
Via4 cuts join them to its bars. No cell, connection or place changes, no
signal wire is routed again, and every other layer of the GDS, fill
included, equals release 1.2's (``[frozen]`` and the own mask check). The
layout picture drawn by ``make metal-picture`` is the same as release
1.2's, and release 1.1's layout looks the same at that size, since the
logic patch of release 1.2 adds 51 cells.

On the way the SRAMs' power was put on one basis. The power analysis books
a gated port's access at the square of its enables' duty, so release 1.4's
figures count every access at its Liberty energy, and its sign-off adds
that power per macro (Zuera-RA specification, section 13.5).

4.2 Targets and results
-----------------------

Release 1.4's own targets are listed below against the release 1.4
sign-off run and the own checks on the layout that ``make release-1-4``
builds from commit b745c64 (run release-1.4, record in commit c246d91).
SRAM power is counted access by access. The figures rest on the SRAMs'
abstract Liberty views and are estimates.

======================== ================================== ================================
Target                   Limit                              Measured
======================== ================================== ================================
List memory bars with a  every bar the strap pitch reaches, 66 of 68 ``VSS!``, 66 of 68
via                      each one left explained            ``VDD!``, 64 of 64 ``VDDARRAY!``
                                                            (34, 34, 32 in release 1.2);
                                                            the four left lie between the
                                                            array halves under straps of
                                                            the other net
Own IR at 1.25 times     at most 1.6% per rail              0.222% VDD, 0.194% VSS (1.496%
BIST's list pass                                            and 2.126% on release 1.2)
Sign-off IR at full load at most 1.6% per rail, SRAMs       0.143% VDD, 0.080% VSS
                         counted
Cells added, removed,    0, 0, 0, 0; release 1.2's netlist  0, 0, 0, 0; netlist sha256
resized, moved                                              7a41083d..., release 1.2's
Layers changed           named; every other layer equal     Metal5 (67/0) and Via4 (66/0);
                                                            the other 62 layer and datatype
                                                            pairs equal
Setup / hold             at least 0 / 0, both modes         +0.596 / +0.073 ns, as release
                                                            1.2
Latest ``core_clk`` pin  reported                           2.840 ns func, 3.066 ns shift
Idle / x4 ratio          at most 15% / 45%                  10.4 / 42.3% typical, 10.7 /
                                                            42.6% slow
Board power at idle, bit at most 1.0 mW                     0.737 mW
set
DRC, LVS, antennas,      pass                               pass (sign-off)
density, keep-out,
chains, unused lane
Kit's extra rules,       no marker in own layout            none in own cells and wires;
stricter antenna deck                                       the same 3,655 markers as
                                                            release 1.2 in the kit's pads,
                                                            bond pads and SRAMs; antenna
                                                            worst 179.8 of 200
======================== ================================== ================================

4.3 Sign-off
------------

A clean clone of commit b745c64 with an empty build folder ran ``make
signoff-metal-eco METAL_SIGNOFF_ARGS=--record``. It rebuilt release 1.1's
and release 1.2's final DEFs byte for byte (sha256 eb95d4d2... and
d882dab7...) and built release 1.4 on release 1.2's final database (final
DEF sha256 567481e2...). It passed the supply-via table, the mask check,
the view checks (4 of 4), the own checks (8 of 8), the output-link timing,
the board power and the IR drops at full load and at 1.25 times BIST's
list pass with the SRAMs counted. The whole sign-off of
``signoff/zuera_metal_eco.toml`` ended in ``SIGNOFF PASS`` (31 passed) and
wrote the record (commit c246d91). ``signoff run
signoff/zuera_metal_eco.toml --release`` then ran in the same clone on
commit c246d91 and ended in ``SIGNOFF PASS`` (32 passed, record compared
18 of 18, the lock and the planted late list write included), in both
modes at the slow, typical and fast corners. The kit's DRC runner with its
extra rules and the stricter antenna deck ran on release 1.4's GDS (run
record "Release 1.4, a metal-only ECO on release 1.2", section 6). A clean
clone of commit 2b7bbfc rebuilt release 1.3's final DEF byte for byte
(``make two-lane``).

4.4 Open after release 1.4
--------------------------

Release 1.4 leaves four ``VSS!`` and ``VDD!`` bars of each list memory and
ten of each counter memory without a via. They lie between the array
halves under or between straps of the other net, and their groups' other
bars have vias (Zuera-RA specification, section 13.2).

The sign-off's power check reads the SRAMs' gated clock pins at the square
of their enables' duty (Zuera-RA specification, section 13.5). Release
1.4's configuration adds the counted power per macro (``macro_mw``), one
figure for all eight counter memories, so the split within each lane's
pair is off by 0.19 mW each way. Release 1.2's and release 1.3's sign-off
figures stay on the analysed basis.

5. Release 1.5, the 160 MHz grade
=================================

5.1 Change
----------

Release 1.5 is release 1.2's RTL with ``core_clk`` at 160 MHz (6.25 ns) at
the slow corner, on release 1.4's die, pad ring and pin order, for the same
package and board (Zuera-RA specification, section 14). ``make grade-160``
builds it and ``make signoff-160`` signs it off.

5.2 Targets and results
-----------------------

The figures below come from run g160-r4, the layout that ``make
grade-160`` builds from commit 7d94c4e, with the own checks and sign-off of
``make signoff-160`` there (record in commit af4647c). Its SRAMs are
counted access by access, and power and IR figures are estimates.

============================ ================================================ =======================================
Target                       Limit                                            Measured
============================ ================================================ =======================================
Setup / hold, both modes     at least 0 / 0 ns (aim +0.10 / +0.05 ns)         +0.172 / +0.076 ns
Latest ``core_clk`` pin      at most 3.5 ns                                   2.660 ns func, 3.132 ns shift
Link cycles per record       at most 4.0, 0 dropped, 0 lost (bench 6.25 ns)   4.0, 0 dropped, 0 lost
Lane input to list write     at most 10 core cycles                           10
Idle / x4 ratio              at most 15% / 45%                                12.5 / 43.8% typical, 12.7 / 44.1% slow
Board power at idle, bit set at most 1.0 mW                                   0.934 mW
Own IR, SRAMs counted        at most 1.6% at 1.25 times full load and BIST    0.195 / 0.151%; 0.294 / 0.199% (VDD / VSS)
Sign-off IR at full load     at most 1.6% per rail, SRAMs counted             0.103% VDD, 0.075% VSS
Die, pads and pin order      release 1.4's, held by ``[frozen]``              the same (frozen passes)
Cells                        at most 62,000                                   15,572 logic cells (release 1.4: 15,565)
DRC, LVS and other sign-off  pass                                             pass
Kit's extra, antenna decks   no marker in own layout                          none in own layout, antenna worst 199.4 of 200
============================ ================================================ =======================================

5.3 Open after release 1.5
--------------------------

The grade kept 0.9 points of x4 margin at the slow corner and 0.066 mW of
idle board margin, since its clock trees switch 1.14 times as often while
the per-record switching stays (Zuera-RA specification, section 14.5), and
its worst antenna gate read 199.4 of 200 in the stricter deck. Release 1.6
recovers both (section 15 of the specification). The grade's clock-stop
bench is a patched copy of the locked one, which fails at 6.25 ns, and at
6.25 ns the two clocks meet at five phases only, which one own workload run
at 6.21 ns widens; both hold for release 1.6 too.


6. Release 1.6, power recovery of the grade
===========================================

6.1 Change
----------

Release 1.6 is a new layout of the 160 MHz grade with less power in the x4
and idle workloads: release 1.5's netlist, die, pad ring and pin order,
with the clock trunks' balancing moved behind the gates and the output
link's units beside the output pads (Zuera-RA specification, section 15).
``make grade-160-power`` builds it and ``make signoff-160-power`` signs it
off.

6.2 Targets and results
-----------------------

The figures below come from run pr160-r7, the layout that ``make
grade-160-power`` builds from commit d9b9e97, with the own checks and
sign-off of ``make signoff-160-power`` there (record in commit 266cecf).
Its SRAMs are counted access by access, and power and IR figures are
estimates.

============================ ================================================ =======================================
Target                       Limit                                            Measured
============================ ================================================ =======================================
Setup / hold, both modes     at least 0 / 0 ns (aim +0.10 / +0.05 ns)         +0.193 / +0.096 ns
Latest ``core_clk`` pin      at most 3.5 ns                                   2.813 ns func, 2.957 ns shift
Link cycles per record       at most 4.0, 0 dropped, 0 lost (bench 6.25 ns)   4.0, 0 dropped, 0 lost
Lane input to list write     at most 10 core cycles                           10
Idle / x4 ratio              at most 15% / 45% (aim 11.0% / 42.5%)            8.6 / 41.4% typical, 8.9 / 41.7% slow
Standard-cell power          no workload above release 1.5's                  full / x4 / idle 7.060 / 2.925 / 0.610
                                                                              mW typical, 5.643 / 2.356 / 0.502 mW slow
Board power at idle, bit set at most 1.0 mW (aim 0.85 mW)                     0.643 mW (release 1.5: 0.934 mW)
Own IR, SRAMs counted        at most 1.6% at 1.25 times full load, BIST and   0.204 / 0.150%; 0.289 / 0.213%;
                             the entry stream                                 0.333 / 0.226% (VDD / VSS)
Sign-off IR at full load     at most 1.6% per rail, SRAMs counted             0.117% VDD, 0.074% VSS
Stricter antenna deck        worst gate at most 180 of 200                    175.9 of 200 (release 1.5: 199.4)
Die, pads and pin order      release 1.5's, held by ``[frozen]``              the same (frozen passes)
Cells                        at most 62,000                                   15,572 logic cells (release 1.5: 15,572)
DRC, LVS and other sign-off  pass                                             pass
Kit's extra rules            no marker in own layout                          none in own layout (kit cells' 3,655 as 1.5)
============================ ================================================ =======================================

6.3 Open after release 1.6
--------------------------

Release 1.6's ``[frozen]`` table holds release 1.5's ports, pins, pin order
and outline, not its logic, which read 4,867 changes in one try, led by the
scan tails: the chains are stitched in each layout's clock-tree order, so
most registers take another scan input. Both releases synthesize to one
netlist (sha256 1bb01abb...), which sign-off's equivalence proves the final
netlist against. Release 1.6 clocks the free-running synchronizers up to
1.3 ns ahead of the gated trees and pads their paths for hold, and its
static drop at 1.25 times the entry stream rose from 0.321 to 0.333% with
less power, as the trunk's last buffers and the delay cells stand at the
core centre (specification, section 15.5). Its sign-off SRAM figure
(``macro_mw``) is release 1.5's.

7. Release 1.7, the derivative with margin
==========================================

7.1 Change
----------

Release 1.7 is a new layout of the two-lane derivative with margin on hold,
antennas and x4 power: release 1.3's netlist, die, pad ring and pin order,
with the clock trunks' balancing moved behind the gates, the seldom open
gates in the root gates' column, the memory port gates' climb over full
nets and the hold and antenna repairs to margins (Zuera-RA specification,
section 16). ``make two-lane-power`` builds it and ``make
signoff-two-lane-power`` signs it off.

7.2 Targets and results
-----------------------

The figures below come from run tl17-r4, the layout that ``make
two-lane-power`` builds from commit d554540, with the own checks and
sign-off of ``make signoff-two-lane-power`` there (record in commit
ebb69f9), its SRAMs counted access by access.

============================ ================================================ =======================================
Target                       Limit                                            Measured
============================ ================================================ =======================================
Setup / hold, both modes     at least 0 / 0 ns (aim +0.30 / +0.07 ns)         +1.144 / +0.111 ns (release 1.3: +1.029 / +0.048)
Latest ``core_clk`` pin      at most 3.5 ns                                   2.412 ns func, 2.504 ns shift
Link cycles per record       at most 4.0, 0 dropped, 0 lost; lane input to    4.0, 0 dropped, 0 lost; 10 cycles
                             list write at most 10 core cycles
Idle / x4 ratio              at most 15% / 45% (aim 8.5% / 41.5%)             8.0 / 41.1% typical, 8.2 / 41.2% slow
                                                                              (release 1.3: 10.0 / 42.5%, 10.1 / 42.7%)
Standard-cell power          no workload above release 1.3's                  full / x4 / idle 6.673 / 2.741 / 0.535
                                                                              mW typical, 5.345 / 2.204 / 0.436 mW slow
Board power at idle, bit set at most 1.0 mW (aim 0.60 mW)                     0.560 mW (release 1.3: 0.698 mW)
Own IR, SRAMs counted        at most 1.6% at 1.25 times full load, BIST and   0.163 / 0.135%; 0.156 / 0.123%;
                             the entry stream                                 0.238 / 0.204% (VDD / VSS)
Sign-off IR at full load     at most 1.6% per rail, SRAMs counted             0.078% VDD, 0.060% VSS (1.3: 0.075 / 0.060%)
Stricter antenna deck        worst gate at most 180 of 200                    175.9 of 200 (release 1.3: 197.9)
Die, pads and pin order      release 1.3's, held by ``[frozen]``              the same (frozen passes)
Cells                        at most 46,000                                   10,951 logic cells, as release 1.3
DRC, LVS and other sign-off  pass                                             pass
Kit's extra rules            no marker in own layout                          none in own layout (kit cells' 3,693 as 1.3)
============================ ================================================ =======================================

7.3 Open after release 1.7
--------------------------

The link receiver's slot gates keep the tree builder's tap behind the
link test multiplexer at the centre (design review, K2), lane 0 memory 0's
port A gets its hold from the ECO stage's margin alone (K4), and the clock
pads' own nets read 0.154 and 0.162 ns of slew at the slow corner (K3).
Release 1.7's ``[frozen]`` table holds release 1.3's ports, pins, pin order
and outline, not its logic, which read 3,435 changes in one try, led by the
scan tails; both releases synthesize to one netlist (sha256 b560f411...).
Its static drops at full load and the entry stream rose by 0.01 to 0.03
points against release 1.3's on the counted basis, with the top buffer of
lane 0's root gate tree the worst pin. Its sign-off counts one SRAM figure
for the four counter memories, so each lane's pair is split about 0.26 mW
each way.

8. Release 1.8, the mended RTL at every level
=============================================

8.1 Change
----------

Release 1.8 mends four faults of the RTL of releases 1.2 to 1.7 and lays
out the four-lane chip, the grade and the derivative anew from it
(Zuera-RA specification, section 17). A second SPI read made while
``core_clk`` was stopped returned the answer of the read made before the
stop; ``STATUS.BIST_BUSY`` read 0 while a ``CMD.BIST_START`` waited behind a
clear; ``CTRL.CORE_RST`` cleared the entry FIFO's head bit by bit while the
transmitter could take it, so a never-written entry could leave; and a
link counter read that timed out could return a mix of an old and a late
copy. The RTL of releases 1.2 to 1.7 fails the port and unit benches that
show each (specification, section 10.2), and the mended RTL passes them.
Release 1.2's clock stop is now part of ``rtl/``, and the four-lane chip's
new run replaces the two ECOs of releases 1.2 and 1.4, whose scripts and
patches stay in the tree and run at commit 55adc76. ``make signoff`` builds,
checks and signs off all three levels. The run record of release 1.8 gives
the runs, the review and the sign-off lines.

8.2 Targets and results
-----------------------

Release 1.8's figures are listed in the README, section 2, from the release
run at the record's commit.

8.3 Open after release 1.8
--------------------------

Idle power rose at every level against the release each layout replaces,
by 1.8 points of the idle ratio on the four-lane chip, 0.6 on the grade and
1.4 on the derivative at the typical corner, and the derivative's x4 ratio
by 1.4 points, so release 1.7's aims for the derivative (8.5% and 41.5%) are
missed. The reset order adds 14 registers on the free clocks. On the
derivative at the slow corner the registers on the free clocks draw 0.029
mW more in idle than on release 1.7 and the free-running branches 0.034 mW
more (``check-clock-power``), while the trunks stay within 0.004 mW. The four-lane chip's new run uses the
grade's base settings, and what else separates its idle power from release
1.4's has not been analysed. The grade's sign-off setup slack is +0.095 ns
against its aim of +0.10 ns. The kit's extra DRC rules and its stricter
antenna deck ran on the four-lane chip's GDS alone, with no marker in own
cells or wires and the same 3,655 markers in the kit's pads, bond pads and
SRAMs as release 1.4.

9. Release 1.9, the core rings 5 um apart
=========================================

9.1 Change
----------

On release 1.8 the core's VDD and VSS rings, 12 um wide, ran 3 um apart,
and their TopMetal2 sides on the north and south broke the kit's rule
TM2.bR (5 um beside a line wider than 5 um over a parallel run of more
than 50 um) over their whole run of 1,299.76 um on the four-lane chip and
the grade and 1,037.20 um on the derivative. Neither the sign-off's DRC
nor the kit's runner marks that space. Release 1.9 sets the rings 5 um
apart at every level (specification, section 9.6), and each level's own
checks hold the final GDS to the rule with ``scripts/wide_space.py``. The
run record of release 1.9 gives the runs.

9.2 Targets and results
-----------------------

Release 1.9's figures are listed in the README, section 2. Against
release 1.8 the placement, clock trees and detailed routes of the
four-lane chip are unchanged. The ECO stage's hold repair sized 14 cells
otherwise, since the extraction counts the nets' capacitance to the
moved ring. The grade's sign-off hold slack fell from +0.077 to +0.074 ns
and the four-lane chip's latest ``core_clk`` pins moved from 2.851 and
3.114 ns to 2.845 and 3.115 ns (func and shift). Every other figure of the
README's table stands as on release 1.8.

9.3 Open after release 1.9
--------------------------

The items open after release 1.8 stay open. The wide-line check does not
hold a narrow arm beside a wide arm of the same polygon to the rule.
