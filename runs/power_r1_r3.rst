.. ===========================================================================
.. power_r1_r3.rst  Clock gating rounds against the power budgets
.. ===========================================================================

=========================================
Power rounds 1 to 3 (commits f7982a7 on)
=========================================

1. Starting point
=================

The first estimate on the placed design (typical corner, estimated wires,
before the clock tree) missed both budgets.

.. code-block:: text

   workload   total mW   clock tree   registers   logic
   full          84.58        4.84       77.86     1.89
   x4            42.58        2.32       39.59     0.67
   idle          17.77        0.67       17.10     0.00
   idle/full 21.0%  (limit 15%)     x4/full 50.3%  (limit 45%)

At idle almost all of it was the clock power of registers that no gate
stopped: the link receiver, both FIFOs and the registers (8.7 mW and
8.3 mW). Synthesis had inferred no leaf gate.

2. Diagnosis and fixes
======================

Synthesis keeps the enable multiplexer of every register whose clear
depends on an input that is neither timed nor a reset. Every clear passes
through the test-mode bypass of a reset synchronizer, so no gate could be
inferred. Round 1 wrote 115 leaf gates into the RTL through the clock-gate
wrapper. That cut power by about 70% but left the ratios where they were,
because the free clock trunks and the shared units dominated.

Round 2 removed the 128 free-running synchronizer flops of the link status
counters (an SPI read now requests a copy), put root gates on the registers,
each FIFO side and the link units, and opened the merger's gate only for
records that produce something. Round 3 held the free sinks of each clock
(synchronizers, FIFO side gates, reset synchronizers) in small boxes of the
middle strip, gave the distributor's delay line its own gate, and gated the
test clock wires of the clock multiplexers.

3. Figures
==========

The figures below are after the clock tree, at the typical corner with
estimated wires. They are estimates, and the SRAMs are left out.

=============================== ======== ======== ======== ========= =========
Build                           Full mW  x4 mW    Idle mW  idle/full x4/full
=============================== ======== ======== ======== ========= =========
Root gates only                 29.83    16.31    7.29     24.4%     54.7%
Round 1, leaf gates             8.86     4.94     2.24     25.3%     55.7%
Round 2, shared-unit gates      6.87     3.20     1.10     15.9%     46.5%
Round 3, free sinks together    6.60     2.89     0.71     10.7%     43.9%
=============================== ======== ======== ======== ========= =========

In round 3 the free core_clk trunk fell from 39 buffers and 7,557 um of wire
to 27 buffers and 3,483 um, and the free link clock trunk from 22 buffers and
8,794 um to 17 buffers and 3,584 um. Lane power moves by about 0.15 mW from
one placement to the next, so the ratios move by about half a point. The
routed figures with extracted wires are in the sign-off records.

4. Not done
===========

Replacing the distributor's delay line by a countdown in each descriptor slot
saved 0.026 mW in the distributor but added two gates to the free trunk, and
was not kept.
