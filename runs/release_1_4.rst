.. ===========================================================================
.. release_1_4.rst  Release 1.4, a metal-only ECO on release 1.2
.. ===========================================================================

============================================
Release 1.4, a metal-only ECO on release 1.2
============================================

Release 1.4 is the four-lane chip's layout of release 1.2 with the list
memories' Metal5 supply straps widened onto the second half of each array
and joined to its Metal4 bars by Via4 arrays. No cell, connection or place
changes, and only the Metal5 and Via4 masks differ from release 1.2's. The
SRAMs' power was put on one basis on the way (section 4). The layout is
built by ``make release-1-4`` from release 1.2's final database, which
``make`` rebuilds from the checkout (release 1.2's final DEF sha256
d882dab7..., release 1.4's 567481e2...).

1. Fault and cause
==================

BIST's list-pass power work of release 1.3 showed that on release 1.2's
layout the own IR script read 1.23% on VDD and 1.75% on VSS at 1.25 times
that power, over the 1.6% limit, at the list memories' own pins, while the
standard cells saw 0.20% and 0.18%. The grid's list straps are 5.1 um wide
at an 11.24 um pitch, set on the bars of one half of each array. The other
half's bars lie 2.41 um off that pattern, so each strap met them by 0.19 um
and got no via there, and the second half's current ran along the memory's
own bars. The own via count (``scripts/supply_vias.tcl``) on release 1.2's
final database gave the table below.

===================== ============== ======== ========= ============
Macro                 Pin            Bars     With via  Release 1.4
===================== ============== ======== ========= ============
List memory (each)    ``VSS!``       68       34        66
List memory (each)    ``VDD!``       68       34        66
List memory (each)    ``VDDARRAY!``  64       32        64
Counter memory (each) ``VSS!``       40       35        35
Counter memory (each) ``VDD!``       40       35        35
Counter memory (each) ``VDDARRAY!``  32       32        32
===================== ============== ======== ========= ============

The 0.19 um of overlap is on the strap's edge that faces a 0.52 um gap
to the next strap of the other net. The gaps are too narrow for a Metal5
signal wire (0.20 um wide with 0.21 um on each side), and the own scan of
every Metal5 shape over the memories found none in them.

2. Change
=========

``eco/supply_straps.tcl`` reads release 1.2's final database and finds by
query every macro supply bar without a Via4 from the grid, and the strap
of the same net whose edge lies on it. It widens that strap into its own
gap up to 0.25 um from the nearest other Metal5 shape (Metal5 needs 0.24 um
beside a line wider than 0.39 um), and draws a Via4 array across the
covered part of the bar: cuts of 0.19 um at a 0.48 um pitch with at least
0.05 um of end cap in both metals. A bar whose strap cannot reach it, or
leaves too little for a via, is listed with its reason.

============================================ =============================
Figure                                       Release 1.4 patch
============================================ =============================
Strap edges widened                          128 (64 a list memory),
                                             5.10 to 5.37 um
Gap to the next strap                        0.52 to 0.25 um
Bar covered by the widened strap             0.19 to 0.46 um
Via4 arrays, cuts                            192 of one row, 30,784 cuts
Bars joined                                  192 (32 ``VSS!``, 32 ``VDD!``,
                                             32 ``VDDARRAY!`` a memory)
Bars left                                    88, all between array halves
Signal nets rerouted                         0
============================================ =============================

The 88 bars left are the four ``VSS!`` and ``VDD!`` bars of each list
memory and the ten of each counter memory that lie between the array
halves at their own pitch. Each list memory's four lie under straps of the
other net (2.56 to 2.81 um of their 2.81 um), and the counter memories'
ten in the gaps of the counter straps or partly under the other net's
(0.05 to 2.81 um). Every bar group has vias on its other bars between the
halves. The specification's section 13.2 gives them by position.

The change was judged at the grid stage, before any other step, with the
own IR script on the patched database and BIST's list-pass power tables of
release 1.2's netlist (analysed basis, 1.25 times, typical corner):

============== ============ ============ ===============================================
Database       VDD          VSS          Worst pin
============== ============ ============ ===============================================
Release 1.2    1.232%       1.748%       list memories' supply pins (FAIL on VSS)
Patched        0.196%       0.174%       a clock gate of the list store (VDD), a list
                                         memory's pin (VSS)
============== ============ ============ ===============================================

The patched database was then taken through release 1.1's final stage
(``flow/finish.tcl``) for the final database, the extraction, the GDS with
seal ring and fill and the hand-off views. The final stage wrote the DEF
unchanged and the netlist byte for byte as release 1.2's (sha256
7a41083d...).

3. Masks and frozen views
=========================

The own mask check (``make metal-masks``) compares the GDS of release 1.4
with release 1.2's, 64 layer and datatype pairs, in 53 s. Every pair but
two is equal, fill (datatype 22) and the front-end layers included:

============= ====== ========= ========== ============================================
Layer         GDS    Old       New        Change
============= ====== ========= ========== ============================================
Via4          66/0   1,569,914 1,600,698  +30,784 cuts, 1,111 um2
Metal5        67/0   44,009    44,329     128 merged straps replaced by 128 wider
                                          ones, +4,105 um2
============= ====== ========= ========== ============================================

The figures of Old and New count polygons. Metal4 (50/0) is equal, since
the via arrays' Metal4 enclosures lie inside the memories' own bars. The
check was seen failing on a moved Activ fill tile, a removed layer, an
unreadable file and a Metal5 change on an unnamed layer
(``tests/cases/mask_diff/run_cases.sh``).

The sign-off configuration ``signoff/zuera_metal_eco.toml`` holds the
ports, netlist, logic, clock trees, placement, base layers, pins, pin order
and outline to release 1.2's final DEF, and the wires, vias and fill of
Metal1 to Metal3, Via1 to Via3, TopVia1, TopMetal1, TopVia2 and
TopMetal2. Metal4 is left out of the frozen layers because the via arrays
hold Metal4 enclosures (a first run with it listed failed on them, ``VDD
(strap_via4_38820_460_1_81 new at 922.085 1326.65)``); its mask is held by
the own check. ``frozen`` passes with no exception: cells added, removed,
resized and moved 0, 0, 0, 0, nets rerouted 2 (``VDD`` and ``VSS``).

4. SRAM power on one basis
==========================

The integration notes gave the SRAMs 0.678 mW at full load at the slow
corner from the power analysis and 6.59 mW counted from the expected
accesses, and in BIST's list pass 10.75 mW against 13.36 mW. The own
counter (``scripts/sram_power.py``) reads the full-load run's dump and
takes every rising edge of every macro clock pin with the enables it met.
In the 160.04 us window it found 4,001 records and 47,998 counter reads:
3,999 on each lane's memory 0 and 7,998 on each memory 1, 12.002 a record,
as the specification expects, and 34 writes in all. The access count was
right.

The Liberty views give each clock pin scalar rise energies by condition
(read ``MEN & !WEN & REN`` 21.9513 pJ slow and 26.0060 pJ typical on the
256x32 memory). By hand for lane 0's memory 0 at the slow corner: 3,999
reads times 21.9513 pJ and 2 writes times 28.0075 pJ over 160.04 us is
0.5489 mW, with 0.0010 mW of leakage 0.550 mW. The analysis gave it
0.0205 mW. Its own rule reproduces that figure: the read group's energy,
half of 21.9513 pJ for the mean of rise and fall, times the pin's toggle
rate of 4.9975e7 per second, times the probability of ``MEN & REN`` taken
as the product of the two pins' duties, 0.1785 squared, is 17.47 uW, and
the other groups and leakage bring 2.1 uW more. The clock is gated to the
access cycles, so the toggle rate already counts the reads, and ``MEN``
and ``REN`` are one net, so the duty enters twice. The analysis therefore
counts too little.

Two runs showed it. On one macro behind one clock gate with 2,000 reads in
71.42 us, the analysis booked 0.040 of the counted power with the design's
enables, and exactly the counted power with ``MEN`` and ``REN`` held high
and only their probabilities changed. On the full-load run of the real
netlist, setting only the duty of ``B_MEN`` and ``B_REN`` to 1 moved
memory 0 and memory 1 to 0.5504 and 1.1006 mW against 0.5498 and 1.0987 mW
counted. In BIST's list pass ``MEN`` is high in 99.9% of the cycles, but
``WEN`` and ``REN`` each 50% and never together, and the product books a
quarter of the cycles as read and write (58.31 pJ) and a quarter as
neither: 38.44 pJ a cycle against 47.72 pJ, 0.806 of it, which is the
10.75 against 13.36 mW.

================================ =================== ===================
SRAM power (estimate)            Typical, analysed / Slow, analysed /
                                 counted (mW)        counted (mW)
================================ =================== ===================
Full load                        0.799 / 7.808       0.678 / 6.600
x4                               0.201 / 1.954       0.177 / 1.658
Idle                             0.002 / 0.002       0.010 / 0.010
BIST list pass                   12.979 / 15.820     10.752 / 13.355
================================ =================== ===================

Release 1.4's figures are on the counted basis. The own IR and BIST rules
take power tables with each SRAM's total replaced by its count
(``IR_BASIS=counted``), and the board table is corrected the same way
(``board-power-counted``). The sign-off's power check reads the SRAMs as
the analysis does, and its key ``macro_mw``, which adds a figure to each
instance of a macro (a probe with 1.0 and 0.5 mW moved its power from
22.243 to 31.243 mW), carries the difference over its own run at the
typical corner: 0.653 mW for the counter macro and 0.001 mW for the list
macro (``make sram-power-signoff``: counted 5.474 mW, analysed 0.253 mW
for the eight counter memories over the 240.77 us run). The figure is one
per macro, so memory 0 reads 0.19 mW high and memory 1 as much low; each
lane's pair is right to 1 uW. It holds for this netlist, workload and
corner, and the rule gives it again for another.

5. Checks on release 1.4
========================

5.1 Static drop
---------------

The drops below were taken on release 1.4's final database, at the typical
corner, each rail fed at its five bond pads.

================================================ ========= ========= ============================================
Run                                              VDD       VSS       Worst pin (VDD; VSS)
================================================ ========= ========= ============================================
Sign-off, full load, SRAMs as analysed           0.110%    0.059%    release 1.2's figures
Sign-off, full load, SRAMs counted (macro_mw)    0.143%    0.080%    ``clkbuf_0__00741_``; ``_22568_``
Own, full load, counted                          0.171%    0.126%    ``clkbuf_2_0__f__00741_``; ``fanout2603``
Own, 1.25 times BIST's list pass, counted        0.222%    0.194%    ``u_core.u_list_store.u_unit_gate.u_icg``;
                                                                     ``u_list_cell`` pin
Own, entry stream, counted                       0.260%    0.193%    ``load_slew3879``; ``u_list_cell`` pin
Own, 1.25 times the entry stream, counted        0.324%    0.241%    as above
Release 1.2, 1.25 times BIST, counted            1.496%    2.126%    list memories' pins (FAIL)
================================================ ========= ========= ============================================

The limit is 1.6% for each (specification, section 13.4). BIST's list pass
on release 1.4's netlist draws 18.890 mW of core power at the typical
corner and 15.832 mW at the slow corner with the SRAMs counted, 1.28 and
1.30 times full load (``make metal-bist-ir``).

5.2 Timing, power and test
--------------------------

The own checks (``make metal-checks``, ``metal-timing``,
``metal-board-power``, ``metal-check-views``) ran on release 1.4's final
netlist and extraction. Release 1.2's figures are those of its release
runs.

=================================== ======================= =======================
Figure                              Release 1.2             Release 1.4
=================================== ======================= =======================
Setup, slow / hold, fast (sign-off) +0.596 / +0.073 ns      +0.596 / +0.073 ns
Latest ``core_clk`` pin, func/shift 2.840 / 3.066 ns        2.840 / 3.066 ns
Capture, setup / hold               +1.458 / +0.073 ns      +1.458 / +0.073 ns
Output link ports, setup / hold     +2.11 / +0.135 ns       +2.107 / +0.135 ns
Standard cells full / x4 / idle,    not in the record       6.857 / 2.898 / 0.714
typical (mW)
Idle / x4 ratio, typical            10.4 / 42.3%            10.4 / 42.3%
Idle / x4 ratio, slow               10.7 / 42.6%            10.7 / 42.6%
Board power at idle, bit set        0.737 mW                0.737 mW
Scan chains                         1339, 1339, 1340, 1340  1339, 1339, 1340, 1340
Unused-lane enables in x4           none of 108 pins moves  none of 108 pins moves
=================================== ======================= =======================

No worst path changed: the netlist and every signal wire are release
1.2's, and the flow's extraction differs only in the capacitance of four
nets to the wider straps, by 5 aF at most. The
insertion of each clock and the chain lengths are therefore the same. The
Liberty, SDC and LEF views of release 1.4 passed their checks against
flat timing and the final DEF, and the netlist view was proved equal to
the RTL with release 1.2's synthesis stages.

6. Kit decks
============

The kit's DRC runner with its extra rules and the stricter copy of its
antenna deck ran by ``scripts/kit_decks.sh`` (``make metal-kit-decks``) on
release 1.4's GDS of the working copy's build (GDS sha256 3a40ec08..., DEF
567481e2..., the release build's DEF), top cell ``zuera``. The runner took
8,547 s with its extra rules on one thread, beside the release build, and
the stricter deck 979 s. ``scripts/deck_markers.py`` placed every marker
by the DEF's instance boxes. The table is the same as release 1.2's, rule
for rule and count for count.

==================== ======= ============================================== ==============
Rule                 Markers Where                                          Release 1.2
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

None of the 30,784 new cuts or the widened straps drew a marker: Metal5
spacing (0.25 um against 0.24 um), Via4 enclosure, density and slits all
pass. No signal net was routed again, so no net's antenna ratio changed; the
supply nets that the patch widened join every cell's diffusion, which the
antenna rules count as a diode.
The stricter deck with its limits lowered to 50 for metal and 5 for vias
(as for release 1.2, 1,110 s) marked the same 15,212 shapes as on release
1.2, and the highest cumulative ratio is again 179.8 (``sum_m1_m4``) of
200.

7. Sign-off
===========

A clean clone of commit b745c64 with an empty build folder ran ``make
signoff-metal-eco METAL_SIGNOFF_ARGS=--record`` in 58 minutes. It built
release 1.1 and release 1.2 from the checkout, their final DEFs equal to
the released ones (sha256 eb95d4d2... and d882dab7...), then release 1.4
(final DEF sha256 567481e2..., the working copy's), its views, the supply
via table and the mask check (``MASKS PASS``), the view checks (4 of 4),
the own checks (8 of 8), the output-link timing, the board power with the
SRAMs counted (``BOARD POWER PASS``), BIST's power and the drops at it and
at full load (``IR PASS`` twice), and the whole sign-off with
``--record``. The record was committed in that clone (commit c246d91), and
``signoff run signoff/zuera_metal_eco.toml --release`` ran there next
(``SIGNOFF PASS zuera_metal_eco: 32 passed``, record compared 18 of 18,
in 21 minutes), followed by ``make metal-ir-stream`` (``IR PASS`` at the
entry stream's power and at 1.25 times it). The sign-off run's summary follows.

.. code-block:: text

   PASS  frozen       19 of 19 items passed, 217 s
   PASS  power        5 of 5 items passed, 325 s
   PASS  ir           2 of 2 items passed, 405 s
   PASS  drc          3 of 3 items passed, 1177 s
   PASS  lvs          24 of 24 items passed, 1353 s
   PASS  faults       1 of 1 items passed, 11 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=27.469 period_ns=7.142 setup_slack_ns=0.59593 hold_slack_ns=0.073364 ...
   SIGNOFF PASS zuera_metal_eco: 31 passed; not applicable: rebuilt, levels, record

The figures of ``ir``: ``drop/VDD 0.14317 % (at most 1.6), 1.72 mV at
clkbuf_0__00741_`` and ``drop/VSS 0.080167 % (at most 1.6), 0.962 mV at
_22568_``. The power figure holds the 5.226 mW that ``macro_mw`` adds to
the analysis's 22.243 mW. The planted late list write is caught
(``faults``), and the lock passed against the locked limits. The release
run of the four-lane chip's earlier releases was not repeated; a clean
clone of commit 2b7bbfc rebuilt release 1.3's final DEF byte for byte
(``make two-lane``, sha256 d8f339ed...).

8. What was not run
===================

* The netlist is release 1.2's (sha256 7a41083d...), so release 1.2's
  netlist runs stand for release 1.4 and were not repeated: the
  kit-model runs (BIST with stuck bits, scan shift, the eight clock-stop
  runs), the clock-stop bench's netlist runs and its mutants, and the
  equivalence of the final netlist in the sign-off (``equiv``, ``rtl`` and
  ``gatesim`` ran again in the sign-off run all the same).
* The SRAM count leaves out the address, data and mask pins' energy (under
  0.3% at full load) and rests on the views' abstract scalar energies.
  BIST's counter pass and the fast corner were not counted.
* The sign-off's macro figure is one per macro; the split between a lane's
  two counter memories is off by 0.19 mW each way.
* The release 1.3 derivative's sign-off figures stay on the analysed SRAM
  basis. Its own BIST and IR rules were run once on the counted basis on a
  clean rebuild of release 1.3 (specification, section 12.13).
* The kit decks read the working copy's GDS, not the clean clone's. Both
  come from the same final DEF, and the own mask check found the two GDS
  files equal on all 64 layer and datatype pairs (their bytes differ,
  since the GDS records carry the time of writing).
