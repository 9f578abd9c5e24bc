.. ===========================================================================
.. rtl_timing_r2.rst  Placed core timing, first RTL repair
.. ===========================================================================

===========================================
Placed core timing, first RTL repair (r2)
===========================================

1. Failing paths
================

The baseline RTL (run r0) was synthesized and placed with the flow's
``make place`` at four threads. Its worst core paths at the slow corner,
with ideal clocks, are listed below.

.. code-block:: text

   -3.294  18  u_regs.g_link_counter[1].g_bit[15].u_sync.stage2 -> u_regs.ack_rdata[0]
   -1.838  12  u_mbist.check_expect[1] -> u_mbist.result[8]
   -0.597  19  g_lane[1].u_lane.modify_swd_select[3] -> u_count0.entry_word[31]
   -0.456  20  g_lane[2].u_lane.u_count1.use_entry[2] -> u_count1.entry_word[71]
   -0.363  23  g_lane[*].u_lane.u_count0.use_read -> u_count0.entry_word[*]

2. Diagnosis
============

The link counters are decoded from Gray to binary by a chain of 15
exclusive ORs that runs straight into the read multiplexer and
``ack_rdata``. The BIST check leaves the controller, passes the compare in
every counter memory and the lists, and comes back through the fail
multiplexer into ``result`` in one cycle, with weak gates on both long
wires. In the lanes the forward multiplexer of the modify cycle is steered
by ``use_entry`` and ``use_read``, each fanned out to every bit of a word,
and the byte pick of the SWD and CSL counts sits in front of the compare,
the add and the word update.

3. Fix
======

* ``regs``: the decoded link counts are registered (run r1), which alone did
  not help because synthesis rebuilt the decode as a chain that placement
  stretched to 11 ns. The decode is written as doubling steps (r2) and later
  as four-bit window parities held in a register (r5).
* ``regs``: ``RECORDS`` is two 16-bit halves, the carry a register that
  marks an all-ones lower half, so both halves step in the same cycle.
* ``mbist``: the memory bus leaves from registers loaded from the next
  control values, so every access stays in its cycle. Lanes and lists get
  their own copy. ``bist_check`` is registered.
* ``counter_pipe`` and ``list_store``: the check outcome is registered beside
  the words. The controller gathers it one cycle later and sets ``done``
  with the last outcome. The lane and list clocks run one more edge while an
  outcome is held, so it clears.
* ``counter_pipe``: the newest matching entry is selected in the prepare
  cycle. Word 0 is registered whole with its count byte picked, and later
  words keep only a two-way choice, on a select held once per byte.

4. Figures
==========

The table gives the placed figures (slow corner, ideal clocks).

========== ============ ============ ============ ===========
Run        core WNS ns  core TNS ns  hold WNS ns  area um2
========== ============ ============ ============ ===========
r0         -3.294       -79.327      -0.525       1,485,960
r1         -4.518       -71.205      -0.468       1,518,423
r2         +0.116       0            -0.470       1,526,635
========== ============ ============ ============ ===========

The unit benches and the sign-off lock, design and bench groups passed on
the r2 RTL. The lane bench now expects a BIST outcome three cycles after the
read, and the BIST bench's lane model registers its outcome. The hold
figure is at the list macros' data pins with ideal clocks and was not
looked into.
