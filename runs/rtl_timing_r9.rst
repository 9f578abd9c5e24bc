.. ===========================================================================
.. rtl_timing_r9.rst  Placed core timing, long wires and fan-out
.. ===========================================================================

==================================================
Placed core timing, long wires and fan-out (r3-r9)
==================================================

1. Failing paths
================

After run r2 each RTL change moved the placement, and a new path failed in
each run. The worst paths are listed below.

.. code-block:: text

   r3  -2.044  18  u_regs.lane_en[3] -> u_distributor.slot_payload[1][10]
   r4  -3.491  16  u_regs.g_link_counter[0].g_bit[15].u_sync.stage2 -> u_regs.link_count[0]
   r4  -0.781  14  u_mbist.busy -> u_list_store.cell_read_ptr[5]
   r4  -0.194  16  u_count1.read_pick -> u_count1.match   (write_request in the compare)
   r7  -0.514  13  u_merger.slot_valid -> u_list_store.u_list_cell.u_macro
   r8  -0.319   9  u_merger.phase_line -> u_list_store.u_list_unit.u_macro

2. Diagnosis
============

Every one of these paths has a gate of size 1 driving 0.06 pF to 0.22 pF of
wire with slews above 1 ns. The placement's repair fixes only limit
violations, so a wire that the floorplan makes long costs 1 ns to 1.7 ns a
gate. The hold signal reached the enables of about 100 distributor flops.
The decode chain was rebuilt by synthesis in r3 and r4 whatever its written
form. The flush was one flop driving the merger, the lists and the
streamer. The merger decided its cell and unit writes behind 16-bit and
3-bit compares of slot contents.

3. Fix
======

* ``distributor``: the address, mask, nibble and descriptor registers load
  on every record taken. Only the valid, event and slot-pointer flops
  depend on hold and the live nibbles. The slot named by ``write_slot`` was
  last pushed two pushes ago and has left, so loading it early is safe.
* ``regs``: the register is put inside the Gray decode. It holds the
  parities of four-bit windows, and four windows make each bit, so no chain
  is longer than three gates on either side. The read lags an event by one
  more core cycle, within the four cycles given for the link counters.
* ``mbist``: three registered copies of busy flush the merger, the lists and
  the streamer.
* ``counter_pipe``: the early compare holds only the addresses, and the
  entry valid bits join in the prepare cycle.
* ``merger``: each slot holds a flag for residual bits and one for a fold,
  set at capture, so the writes need no compare.

A try that picked the stripe bytes apart from the word (r6, -0.860) was
taken back.

4. Figures
==========

The table gives the placed figures (slow corner, ideal clocks).

========== ============ ============ ============ ===========
Run        core WNS ns  core TNS ns  hold WNS ns  area um2
========== ============ ============ ============ ===========
r3         -2.044       -150.408     -0.448       1,527,288
r4         -3.491       -58.966      -0.533       1,527,881
r5         -0.060       -0.109       -0.499       1,528,881
r7         -0.514       -0.646       -0.463       1,529,540
r9         +0.097       0            -0.447       1,529,939
========== ============ ============ ============ ===========

In r9 every core path within 0.6 ns of failing starts at a macro's read
data. The worst logic path (the stripe modify, 20 levels) has +0.635 ns.
The link output paths fail by 1.2 ns with ideal clocks, which leave out the
forwarded clock's pad. Unit benches and the sign-off lock, design and bench
groups passed on the r9 RTL.
