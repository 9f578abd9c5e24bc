.. ===========================================================================
.. rtl_timing_r10.rst  Placed core timing, final RTL and placement noise
.. ===========================================================================

================================================
Placed core timing, final RTL (r10)
================================================

1. Failing paths
================

Run r10 differs from r9 only in how ``RECORDS`` is written (two named
halves instead of two slices of one variable). The netlist changed its
names, the placement moved, and the stripe modify path failed.

.. code-block:: text

   -1.112  20  g_lane[3].u_lane.u_count1.g_late_word[1].read_pick[3] -> u_count1.entry_word[57]
   -0.161  15  g_lane[*].u_lane.u_count0.next_entry -> u_count0.address_match[*]
   +0.021   4  g_lane[*].u_lane.u_count1.u_sram.u_macro/B_DOUT -> u_count1.read_word

2. Diagnosis
============

The stripe path has the same 20 levels as in r9 (+0.635 ns). Two gates of
size 1 drive 0.126 pF and 0.074 pF there and cost 1.9 ns between them. To
tell the RTL from the placement, the placement script was copied into the
run folder with ``repair_timing -setup`` added after the detailed placement,
and run on the baseline and the final netlists. Both then close at the
macro reads, and the worst logic path of the final RTL is the mapper at
+0.98 ns, against the link counter read at +0.89 ns in the baseline.

3. Fix
======

No RTL change was made for this run. Without timing repair at placement
every wire that the floorplan makes long can cost over 1 ns on a weak gate,
so the placed WNS of this flow moves by about 1 ns with the netlist's names.
Timing repair in the placement stage is the fix, and it belongs to the
layout scripts.

4. Figures
==========

The table gives the placed figures (slow corner, ideal clocks). Runs r0x and
r10x used the copied placement script with timing repair.

========== ============ ============ ============ ===========
Run        core WNS ns  core TNS ns  hold WNS ns  area um2
========== ============ ============ ============ ===========
r0         -3.294       -79.327      -0.525       1,485,960
r10        -1.112       -39.793      -0.524       1,529,991
r0x        +0.431       0            -0.525       1,482,487
r10x       +0.452       0            -0.524       1,524,087
========== ============ ============ ============ ===========

Unit benches and the sign-off lock, design and bench groups passed on the
r10 RTL. The clock tree and routing were not run on it here.
