.. ===========================================================================
.. release_1_2_hand_off.rst  Hand-off checks of release 1.2
.. ===========================================================================

==============================
Hand-off checks of release 1.2
==============================

Release 1.2 was signed off on the layout of commit eaa90e8 (release
sign-off on commit 3b19465). Four checks that a tape-out normally has were
then run on its release build, a clean clone built by ``make signoff`` and
``make signoff-eco`` (final DEF sha256 d882dab7..., GDS and netlist beside
it). None of them found a fault in the project's layout or logic, so the
layout is unchanged and no release 1.2.1 was built.

1. Kit's extra DRC rules and stricter antenna deck
==================================================

The kit's DRC runner was run with its extra rules on the GDS of the release
build (``zuera_eco/6_final.gds``, top cell ``zuera``, sha256
``a74c5356950d572d15e5db106bcfe3e6452506b221bfb549a5a146bdb4165505``),
together with a stricter copy of the kit's antenna deck. No marker of
either lies in the project's own cells or wires. Every marker found lies
inside the kit's I/O cells, bond pads or SRAMs, and the stricter antenna
deck found none at all (run kit-decks-1.2, scripts of commit 2b3bba4).

1.1 Runs
--------

``scripts/kit_decks.sh`` starts both decks at once and pins each KLayout
process to one thread, because the kit's decks otherwise take every core of
the machine. It was run as follows (KLayout 0.30.8, deep mode, rule values
from the kit's ``sg13g2_tech_mod.json``):

.. code-block:: text

   scripts/kit_decks.sh /var/cache/zuera-release12/zuera_eco/6_final.gds build/decks12 zuera

   PDK=ihp-sg13g2 KLAYOUT_PATH=$KIT:$KIT/tech $PYTHON_EXE $KIT/tech/drc/run_drc.py \
       --path=6_final.gds --topcell=zuera --run_dir=build/decks12/kit_drc \
       --mp=4 --density_thr=1 --antenna
   klayout -b -r build/decks12/strict_antenna.drc -rd input=6_final.gds -rd topcell=zuera \
       -rd report=build/decks12/antenna.lyrdb -rd threads=1

Here ``$KIT`` is ``ihp-sg13g2/libs.tech/klayout`` under ``PDK_ROOT``. The
runner ran its 37 rule tables, the density deck, the extra rules
(``rule_decks/sg13g2_maximal.drc``) and, with ``--antenna``, the kit's
plain antenna deck. The kit carries no version string, so its decks are
named below by the first digits of their sha256.

=============================== ================== =========== ============
Deck in the kit                 sha256 (start)     Run time    Peak memory
=============================== ================== =========== ============
``tech/drc/run_drc.py``, whole  408e77b788a9baa2   8,138 s     7.9 GB
``rule_decks/sg13g2_maximal``   9516612355c2d96a   8,134 s     7.9 GB
``ihp-sg13g2.drc``, 37 tables   0620b737538af7c8   763 s max
``rule_decks/density.drc``      ef143b293fbbb172   497 s
``rule_decks/antenna.drc``      95f158afbdcfe153   976 s
Stricter antenna copy           e9381f127dc94040   933 s       1.8 GB
=============================== ================== =========== ============

The extra rules ran on one core for 2 h 16 min and set the runner's time.
The runner exits with status 1 whenever it finds a marker, so the script
judges the run by the runner's log, which must hold its closing time and no
failed deck, and by the merged report.

The stricter deck is the kit's antenna deck changed by three substitutions.
The diode flag is held at 0, so every gate net is checked against the
limit without a diode (200 for metal, 20 for vias). Each layer's ratio is
taken as 0 once more than 0.16 um² of diffusion is joined to the gate at
or below that layer, so a diode or driver counts only for the layers above
its connection. The rule folder is set to the kit's, so the copy reads the
kit's rule values. The script checks that each substitution matched exactly
once, and all did.

The GDS holds no shapes on datatype 16. Its pins are on datatype 2, in the
kit's cells and as 64 shapes on the Metal5 and TopMetal2 pin layers of the
top cell. This changed no count, and the off-grid markers below lie on
Metal1 pin shapes of the kit's cells.

1.2 Markers
-----------

``scripts/deck_markers.py`` counts the markers of the reports per rule and
places each in a kit cell (instance boxes from the DEF beside the GDS,
sha256 ``d882dab7...``) or in the project's own layout, where it lists the
cells and nets nearby. The extra rules report a marker once in the cell
that holds it, for each orientation of that cell, so one entry stands for
every placement. The markers of both runs are listed below.

=================== ============ ======== ======================================
Rule                Deck         Entries  Where
=================== ============ ======== ======================================
Pad.fR_M2           main         486      I/O cells, at the bond pad
Pad.fR_M3 to M5     main         192      I/O cells, at the bond pad
Pad.fR_TM1          main         64       I/O cells, at the bond pad
Pad.fR_TM2          main         91       I/O cells, at the bond pad
metal1_pin_Offgrid  main         2,240    Metal1 pin shapes off the 5 nm grid,
                                          192 in I/O cells, 2,048 in SRAMs
Pad.kR              extra        576      TopVia2 under the pad in the bond
                                          pad's inner cell, 144 for each of 4
                                          orientations, standing for all 64
                                          pads
Pad.d1R             extra        4        pad 8.1 um from the I/O cell's Activ
                                          (11.2 um recommended), one for each
                                          orientation, standing for all 64 pads
M2.c1               extra        2        Metal2 end cap of a Via1 in the row
                                          decoder of the two-port SRAM
                                          (``RM_IHPSG13_2P_ROWDEC6``), one for
                                          each orientation, standing for the
                                          16 decoders of the eight two-port
                                          SRAMs
Density             density      0
Ant.a to Ant.i      antenna      0        plain deck
Ant.a to Ant.i      stricter     0        stricter copy
Own layout          all          0
=================== ============ ======== ======================================

The Pad rules with the suffix R are recommendations. Pad.kR, Pad.d1R and
M2.c1 are the geometry of the kit's own bond pad and SRAM cells, which
the project places unchanged, so none of them is a fault of the layout and
nothing is to be fixed.

The stricter deck was run once more with the limits lowered to 50 for metal
and 5 for vias (a rule-values file given as ``drc_json_default``, 939 s),
to show that it marks gates and to find the margin. It marked 3,394 gate
shapes at TopMetal2, 964 of them above 100 and 183 above 150, and none at
200. The highest cumulative ratio is 179.8, on input A of ``hold7629``
(``sg13g2_buf_1``, net ``_01473_``, at 1466.5, 779.4 um), mostly Metal4
(136.7) and Metal3 (41.6). No via sum reached 5. No gate therefore lies
between 200 and 220, where the deck's pessimism could have stood.

1.3 Release 1.1
---------------

Release 1.1 ran the extra rules inside sign-off's DRC, which reads the
kit's cells as black boxes. The runner reads the whole GDS, which explains
every difference in the table below.

=================== =================== ======================================
Rule                Release 1.1         Release 1.2 (run kit-decks-1.2)
=================== =================== ======================================
Pad.fR              833                 833, the same markers at the same
                                        places
NW.b1               460, list SRAMs     0, since the SRAMs' wells keep their
                                        taps in the full layout
Extra rules         0                   582 entries, all in kit cells
metal1_pin_Offgrid  not in the record   2,240, all in kit cells
Antenna, plain      not run             0
Antenna, stricter   not run             0
Own layout          0                   0
=================== =================== ======================================

1.4 Checks and what was not run
-------------------------------

The classifier was seen to fail on bad input. It exits 1 on a report that
holds a rule it does not declare and on a missing report, and 2 when a
marker lies in the own layout (a marker moved into the core was placed at
``rebuffer4815`` on net ``_00001_``).

.. code-block:: text

   deck_markers: build/decks12/bad/unknown_rule.lyrdb: marker of rule 'NW.zz', which the report does not declare
   deck_markers: build/decks12/bad/missing.lyrdb: no such report

``scripts/kit_decks.sh`` was seen to stop with status 1 on a missing GDS.
It was not seen to fail on a deck that crashes. The run used the script as
committed except for the two lines that print the run times at its end.

The extra rules and the stricter antenna deck stay out of the sign-off
configurations. Placements that a hierarchical entry stands for (64 bond
pads, 16 row decoders) were counted from the GDS's cell tree, not marker by
marker. The stricter deck marks gate shapes, so the net of a gate on a
cell with several inputs was not resolved. LVS was not run again.

2. Netlist runs on the kit's cell models
========================================

The final netlist of release 1.2 (``zuera_eco/6_final.v`` of the release
build, sha256 ``7a41083dffcdc4fb115d087cb97aeea96b3543b234dced2c15ff0da2b75dbcec``,
the netlist of the release run's own checks) was simulated on the kit's own
Verilog models in place of the cells built from the Liberty functions. The
standard cells, including the clock gate ``sg13g2_slgcp_1``, come from
``sg13g2_stdcell.v`` with its primitives ``sg13g2_udp.v``, and the pads from
``sg13g2_io.v``. The memories use the kit's SRAM models that every netlist
run already reads (``RM_IHPSG13_2P_256x32_c2_bm_bist.v`` with
``RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v``, and
``RM_IHPSG13_1P_256x64_c2_bm_bist.v`` with
``RM_IHPSG13_1P_core_behavioral_bm_bist.v``), in their untimed branch
(``FUNCTIONAL``). The kit gives the bond pad as layout only, so an empty
cell stands in for it (``tests/kit_models/bondpad.sv``). The simulator ran
with specify blocks off, one thread a run and no start state, so every
register starts unknown. The netlist carries no time unit and no delays,
and the cells' 1 ns unit applies. The kit's files are read from the PDK.

The rules are in commit 9d18500 and the bench files in f055462. ``make
kit-models`` runs ``kit-bist``, ``kit-scan`` and ``kit-clock-stop`` into
``build/kit_models``, and ``make kit-models-bad`` runs each step on a bad
input. ``KIT_NETLIST`` names the netlist and ``KIT_DIR`` the folder. The
benches and the fault injector are those of ``check-bist``, ``check-scan``
and ``clock-stop-gates``, unchanged.

2.1 Results
------------

A probe written from the netlist (``tests/kit_models/unknown_probe.py``) is
bound into each bench. It lists every one of the 5,358 flip-flops whose
``Q`` is unknown, and every one of the 152 clock gates whose latch is
unknown, 16 core cycles after the first release of ``rst_n`` and at the end
of the run. From the first of these points on, it also watches the six
output ports at every change. A run passes when its bench passes and
nothing is unknown at the end or on a port. The results are listed below.

=========== ====== ======== =============== =========== ========
Run         Result Time (s) Unknown after   Unknown at  Unknown
                            reset           the end     ports
=========== ====== ======== =============== =========== ========
BIST clean  pass   11.5     0               0           0
BIST faults pass   34.7     0               0           0
Scan shift  pass   3.1      0               0           0
sparse      pass   5.3      0               0           0
backlog     pass   3.6      0               0           0
phases      pass   2.9      0               0           0
rst_n       pass   1.7      0               0           0
link_rst    pass   2.3      0               0           0
core_rst    pass   2.0      0               0           0
test_mode   pass   1.7      0               0           0
bit_clear   pass   3.4      0               0           0
=========== ====== ======== =============== =========== ========

All eleven runs took 53 s together, with at most four side by side, so no
run was shortened. In the stuck-bit run each of the ten memories was named
alone, from ``0x00001`` (lane 0 memory 0 port A) to ``0x20000`` (cell
list), and the run with the bits removed read ``0x00000``. Every figure the
benches print is equal to the runs on the Liberty-derived cells of the release
run, as the table below shows.

======================== ================================ ================================
Figure                   Liberty-derived cells            Kit's cells
======================== ================================ ================================
BIST duration            22,761 to 23,159 core cycles     the same, run by run
BIST_RESULT, 13 readings as expected                      the same
Scan chain lengths       1,339 / 1,339 / 1,340 / 1,340    the same
``lnk_out_clk`` stops    4, 0, 4, 4, 29, 4, 18, 3         the same
``lnk_out_clk`` phases   4,185 in ``sparse``, 14,473 in   the same, shortest high and low
                         ``bit_clear``                    5.000 ns in every run
======================== ================================ ================================

The stops are given for ``backlog``, ``bit_clear``, ``core_rst``,
``link_rst``, ``phases``, ``rst_n``, ``sparse`` and ``test_mode``.

2.2 Unknowns
-------------

No register, clock gate or port stayed unknown after a reset in any run,
so neither a fault of the design nor pessimism of the models was found.
With the probe taken at the release of ``rst_n`` itself (``KIT_AFTER=0``)
all eleven runs again listed nothing.

Of the 5,358 flip-flops, 5,356 have an asynchronous reset, which the kit's
flip-flop primitive obeys whatever the clock does. The other two are
``clock_on`` and ``start_ready`` of ``u_core.u_out_clock_stop``, whose
``RESET_B`` is tied high (``eco__22653_``). Their clock comes from the
state gate ``u_core.u_out_clock_stop.u_state_gate.u_icg``, whose ``GATE``
pin is driven by the NAND ``eco__13752_``. Its pin ``B`` carries the
synchronized link reset (``net6085``, behind ``u_core.u_link_reset.u_bypass_mux``),
which is low in reset. ``GATE`` is then high whatever ``start_ready``
holds, the gate's latch is known, and both registers load known values
from real edges before ``rst_n`` rises. This is the fix of finding E10 of
the design review, and it holds on the kit's models.

The E10 case itself was shown by holding that ``GATE`` pin low in the
``bit_clear`` run. Both registers then stay unknown from power-up, the
latch of ``u_core.u_out_clock_stop.u_out_gate.u_icg`` takes the unknown
``clock_on``, and ``lnk_out_clk`` is unknown in the first reset, where the
bench fails. The probe lists exactly these three at the end::

  BENCH FAIL lnk_out_clk is x (at 34.370 ns)
  UNKNOWN at the end register u_core.u_out_clock_stop.clock_on$_SDFF_PP1_
  UNKNOWN at the end register u_core.u_out_clock_stop.start_ready$_DFF_P_
  UNKNOWN at the end clock gate u_core.u_out_clock_stop.u_out_gate.u_icg
  UNKNOWN at the end: 2 of 5358 registers, 1 of 152 clock gates

Where the models do differ is an unknown clock. The kit's flip-flop turns
unknown on a rising edge from 0 to an unknown value unless ``D`` equals
``Q``, and its latch turns unknown on an unknown enable unless ``D`` equals
the stored value. The Liberty-derived flip-flop takes such an edge as a
clean one, and the clock gate model of those runs keeps its latch. No clock of the netlist was unknown after the first reset, so
the difference never showed.

2.3 Checks seen failing
------------------------

Each step was run once on a bad input, which it failed, as listed below
(``make kit-models-bad``).

============== ==================================================== ==============================================
Step           Bad input                                            Failure
============== ==================================================== ==============================================
kit-bist       injector present, no fault planted                   STATUS 0x00000f2a after the first stuck-bit
                                                                    BIST, at 181,250 ns
kit-scan       scan input of chain 0's last flop tied low           SCAN FAIL, 47 mismatches
kit-clock-stop ``GATE`` of the output gate held high, ``sparse``    ``lnk_out_clk`` still runs at 7,195.4 ns
kit-clock-stop ``GATE`` of the state gate held low, ``bit_clear``   ``lnk_out_clk`` is x at 34.370 ns
============== ==================================================== ==============================================

A missing netlist or kit file stops a step before the simulator starts,
and a run over ``KIT_TIMEOUT`` (300 s) fails; a 5 s limit was seen to fail
both BIST runs.

2.4 Not run
------------

* No timing was simulated: specify blocks were off and no SDF was read, so
  these runs check function only.
* The memories' timed branch ran only in a side run of ``kit-bist`` with
  ``KIT_DEFINES=`` (specify blocks still off), which passed with the same
  readings (11.9 s and 39.6 s).
* The RTL-side probes of the clock gates and of the state gate bind to RTL
  modules and cannot be bound into the flat netlist. The netlist probe
  samples the registers after the first reset and at the end only, so the
  later resets of a run are covered by the end sample and the port watch.
* Scan capture and the other bench runs (``workload``, ``x4``, ``idle``
  and the cases) were not run on the kit's models.

3. The BIST word gate held open
===============================

The release 1.2 sign-off draw left one survivor that a test can reach: the
test enable of ``u_core.g_lane[0].u_lane.u_count0.u_bist_word_gate`` stuck
at 1 at pin ``SCE`` of its cell ``u_icg``. The gate then passes every edge
of the lane clock, which changes power and no value. The mutant was applied
to that one instance and run on the own clock-stop bench with its probes
(commits ff0cce6 and 6ae67fd).

A force on the cell pin itself does not give this mutant in the simulator,
because the pin is joined with the wrapper's port and so with ``scan_en``.
Such a force put the whole chip in scan shift and failed the bench at
174 ns on ``lnk_out_data``. The rule therefore works on a copy of the
patched RTL in which each gate's cell pin has a net of its own
(``tests/eco/clock_gate_pin.patch``). A harness
(``tests/eco/bist_word_gate_mutant.sv``) forces that net of the one
instance when ``BIST_WORD_GATE_STUCK`` is defined. Without the define the
copy is the release 1.2 design.

``make -f Makefile -f tools/eco_tests.mk clock-stop-survivor`` runs each
clock-stop run on the copy twice, clean and with the mutant. It passes only
when every clean run passes and at least one mutant run fails on the gate
probe's line for that gate. A mutant run that fails in any other way also
fails the rule. The rule is part of ``clock-stop-tests``, so CI runs it.
The results are listed below.

========== ========== ===========================================
Run        Clean      Mutant
========== ========== ===========================================
sparse     pass       caught at 96,433 ns
backlog    pass       caught at 8,229 ns
phases     pass       passes (no lane enabled, lane clock off)
rst_n      pass       passes (no lane enabled)
link_rst   pass       caught at 8,229 ns
core_rst   pass       passes (no lane enabled)
test_mode  pass       passes (no lane enabled)
bit_clear  pass       caught at 16,700 ns
========== ========== ===========================================

The lines below are from the mutant runs::

  sparse: BENCH FAIL clock gate out_clock_tb.dut.u_core.g_lane[0].u_lane.u_count0.u_bist_word_gate.u_gate_probe passes an edge at 96433.0 ns with enable and test enable low (at 96432.997 ns)
  backlog: BENCH FAIL clock gate out_clock_tb.dut.u_core.g_lane[0].u_lane.u_count0.u_bist_word_gate.u_gate_probe passes an edge at 8229.3 ns with enable and test enable low (at 8229.297 ns)
  clock-stop-survivor: 4 of 8 runs caught the stuck test enable, every clean run passed

No other gate fails in any mutant run. With the define left out
(``CLOCK_STOP_SURVIVOR_DEFINE=``) all eight mutant runs pass and the rule
fails with ``FAILED, no run caught the stuck test enable of
u_core.g_lane[0].u_lane.u_count0.u_bist_word_gate``.

The runs of ``make probes`` hold the register-gate probe, which watches
only the registers' root gate. On the same mutant copy, ``x4`` and
``idle,lone_events`` of the locked bench end in ``BENCH PASS``. With the
clock-gate probe added by hand they fail on the same gate at 2,537 ns and
pass clean. These runs were made by hand and have no rule.

The ``scan_tail`` survivor stays listed with its reason in the Zuera-RA
specification, section 10.4.

4. The late list write in the release 1.2 configuration
=======================================================

The planted late list write (``tests/faults/late_list_write.patch``) was
listed only in release 1.1's configuration. It is now also listed in
``signoff/zuera_eco.toml``. The patch applies unchanged, because the ECO
does not touch ``list_store.sv``. Its build, ``make eco-rtl``, makes the
patched copy again from the faulted ``rtl/``. Its command, ``make
eco-sim-workload``, runs the locked bench with its RTL probes on the files
of ``build/eco/design.json``. In the fault's log the copy is rebuilt
(``design_json: 34 files, added out_clock_stop.sv``), and the clean copy
ends in ``BENCH PASS``. The faulted copy fails with::

  BENCH FAIL unit entry 0x7600000040000000 not written within 10 core cycles of its lane entry (at 45160.579 ns)

The fault's item in both configurations is listed below.

=================== ================================ ====================================
Configuration       Before                           After (6ae67fd)
=================== ================================ ====================================
Release 1.2         ``faults`` n/a, no ``[[fault]]`` ``late_list_write`` pass, 1 of 1
                    listed (run release-1.2)         (``build/sig_fault12_commit``)
Release 1.1         ``late_list_write`` pass         ``late_list_write`` pass, 1 of 1
                                                     (``build/sig_fault11``)
=================== ================================ ====================================

In both, the item reads "the command exited with 2 and printed 'not written
within 10 core cycles'". ``signoff run signoff/zuera_eco.toml --only
lock,design`` passes (2 and 14 items).

5. Not run
==========

The kit-model runs hold no timing and leave out the workloads and cases.

6. Release 1.2 again
====================

With these checks in, ``make signoff-eco ECO_SIGNOFF_ARGS=--release`` ran
on a clean clone of commit f8c2e54, on top of ``make finish`` and ``make
eco-finish`` there, whose final DEFs equal release 1.1's and release 1.2's
(sha256 eb95d4d2... and d882dab7...). The view checks (4 of 4), the own
checks (8 of 8), the clock-stop tests with the survivor run and the board
power passed, and the sign-off ended as below (run release-1.2-hand-off)::

  PASS  faults       1 of 1 items passed, 10 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS zuera_eco: 31 passed; not applicable: lock, rebuilt, levels

Its draw was the release draw, 28 of 30 by the locked bench.
