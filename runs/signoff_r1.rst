.. ===========================================================================
.. signoff_r1.rst  First whole sign-off runs of the routed design
.. ===========================================================================

=============================================
Whole sign-off runs (commits 5348e04, 4cc9614)
=============================================

1. First run
============

The first whole run, in both modes at the slow, typical and fast corners,
passed every check but two.

.. code-block:: text

   FAIL  drc     rule/M2.b: 4 of 'Min. Metal2 space or notch: 0.21 um' at (516.33, 588.23) ...
                 rule/NW.b1: 519 of 'Min. PWell width between NWell regions (different net) is 1.8 um'
   ERROR record  runs/signoff.csv has no row for zuera: run once with --record
   setup +0.330 ns, hold +0.060 ns, IR drop 0.11%, 28 passed

2. Diagnosis and fix
====================

The NW.b1 markers lay where a list memory stood back to back with a counter
memory. Both macros carry NWell to their edges, 0.3 um apart, and the deck
sees each kept edge well as a net of its own; 1.8 um between them clears
the rule. The M2.b markers were router patches on the SRAMs' BIST data pins,
whose LEF pins are 0.26 um deep while the GDS metal runs further; stubs on
each pin's own net during detailed routing showed that metal to the router.
The record check needs a run with ``--record``, whose figures are committed
in ``runs/signoff.csv``. Details are in the record of the DRC fix.

3. Second run
=============

The second whole run, with ``--record``, gave ``SIGNOFF PASS zuera: 29
passed``. Its main figures are listed below.

======================== ============ ============
Figure                   First run    Second run
======================== ============ ============
Setup slack (ns)         +0.330       +0.081
Hold slack (ns)          +0.060       +0.025
DRC markers counted      523          0
Insertion, core_clk (ns) 3.01         3.11
IR drop (%)              0.114        0.067
Cell area (um2)          537,710      536,338
Power, workload (mW)     22.52        22.42
======================== ============ ============

The setup and hold margins fell with the new columns; both still pass at
every corner. The power figure holds pads (15.9 mW) and macros; the
standard-cell figures of the three workloads come from the own power check.

A third run on the same layout, after the figures were committed, also
passed with the record check compared: ``SIGNOFF PASS zuera: 30 passed``.

4. Not run
==========

The kit's extra DRC rules are left out above 10,000 cells, as at a release,
and the stricter antenna deck of the kit was not run on the GDS.
