.. ===========================================================================
.. release_1_0.rst  Release sign-off of zuera 1.0
.. ===========================================================================

==========================
Release sign-off (1.0)
==========================

1. Runs
=======

The layout of release 1.0 was first built in the working copy and signed
off with ``--record`` (run signoff-r4, ``SIGNOFF PASS``, 30 passed), and its
figures were committed in ``runs/signoff.csv`` at commit cd01271. A clean
checkout of that commit, with an empty build folder, then ran the three
steps below.

The three steps are listed below.

=================================== ========================================= ===========
Step                                Verdict                                   Time
=================================== ========================================= ===========
``make signoff``                    views 4 passed, own checks 7 passed,      32 min
                                    ``SIGNOFF PASS zuera: 31 passed``
                                    (``record`` compared)
``signoff run ... --record``        ``SIGNOFF PASS zuera: 30 passed``         21 min
``signoff run ... --release``       ``SIGNOFF PASS zuera: 31 passed``         17 min
                                    (``record`` compared)
=================================== ========================================= ===========

The clean build gave a final DEF equal, byte for byte, to the working copy's
(SHA-256 beginning b58c0da0f6bbccca), so the figures of the README are
reproduced exactly, well within the record's tolerance of 2%. The record
run rewrote ``runs/signoff.csv`` with the same values. The release run was
made on commit 0641f47 of the same checkout, whose commits after cd01271
change only documents, on the same build.

2. Before and after
===================

The figures below compare the signed-off layout of commit 4cc9614 (runs
signoff-r2 and signoff-r3) with the release layout. The slacks, insertion
delay, IR drop, DRC and utilization are the sign-off command's figures. The
overflow is the global router's, and the power figures are the own power
check's standard-cell power at the typical corner.

=============================== ================ ================
Figure                          Before           Release 1.0
=============================== ================ ================
Setup, func, slow (ns)          +0.081           +0.453
Setup, func, typical (ns)       +1.712           +2.186
Setup, func, fast (ns)          +2.631           +2.922
Setup, shift, slow (ns)         +1.608           +1.642
Setup, shift, typical (ns)      +4.771           +4.791
Setup, shift, fast (ns)         +6.339           +6.350
Hold, func, slow (ns)           +0.220           +0.336
Hold, func, typical (ns)        +0.143           +0.224
Hold, func, fast (ns)           +0.025           +0.093
Hold, shift, slow (ns)          +0.218           +0.336
Hold, shift, typical (ns)       +0.143           +0.212
Hold, shift, fast (ns)          +0.026           +0.093
Insertion, core_clk, mean (ns)  3.112            3.104
Insertion, latest pin (ns)      3.262            3.488
Clock skew (ns)                 0.280            0.398
IR drop per rail                0.067%           0.071%
Global-route overflow (tracks)  2                1
DRC markers, router violations  0, 0             0, 0
Utilization                     58.9%            59.1%
Cell area (um2)                 536,338          541,589
Full load (mW)                  7.052            7.052
x4 (mW, share of full)          3.088 (43.8%)    2.994 (42.5%)
Idle (mW, share of full)        0.709 (10.1%)    0.743 (10.5%)
x4 at the slow corner           44.1%            42.7%
=============================== ================ ================

The latest-pin insertion is the own check's, with the 5% late derate. The
before figure was read on the platform's cut resistances. On sign-off's cut
resistances, which the flow now uses, the layout of commit 4cc9614 reads
3.396 ns, and the cluster bound and the new netlist add the rest. The
slow-corner power of the layout of commit 4cc9614 is the own check's run on
that layout with the present scripts.

3. Worst paths before and after
===============================

Before, setup at the slow corner was bound by the SPI and link inputs,
whose hold padding for scan shift had been sized on estimated wires:

.. code-block:: text

   spi_mosi (in)                                  45.000
   u_pad_s_spi_mosi.u_pad/p2c (sg13g2_IOPadIn)    45.916
   hold6715/X (sg13g2_dlygate4sd3_1)              46.593
   ... four more dlygate4sd3, two buffers from a later repair
   u_core.u_spi_slave.write_frame/D               50.316
   slack (MET)                                     0.081

and hold at the fast corner by the counter memories' data inputs:

.. code-block:: text

   u_core.g_lane[2].u_lane.u_count0.u_sram.u_macro/A_DIN[25]   arrival 1.702
   library hold time 0.352, macro clock 1.375                  required 1.677
   slack (MET)                                                 0.025

In the release, setup is bound by the SRAMs' clock-to-output and hold by
the same data inputs, now padded on extracted wires:

.. code-block:: text

   u_core.g_lane[0].u_lane.u_count1.u_sram.u_macro/B_DOUT[17]   5.563 after B_CLK
   u_core.g_lane[0].u_lane.u_count1.g_read_word[1].word[17]/D   slack (MET) 0.453
   u_core.g_lane[1].u_lane.u_count1.u_sram.u_macro/A_DIN[18]    slack (MET) 0.093

The run record of the margin work gives the ten worst paths of each mode
and their causes.

4. Not run
==========

The kit's extra DRC rules (left out by the sign-off configuration above
10,000 cells) and its stricter antenna deck were not run. The SPEF views
were compared with sign-off's files once, not by a make step. Glitch power,
BIST power and a stream of output-link entries were not simulated. The
two-lane build was not synthesized.
