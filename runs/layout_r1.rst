.. ===========================================================================
.. layout_r1.rst  First runs through clock tree, routing and sign-off
.. ===========================================================================

=====================================================
Clock tree, routing and sign-off timing (r1 and r2)
=====================================================

1. Runs
=======

Both runs took the netlist of their day from synthesis to a routed database
with ``cts.tcl`` and ``route.tcl`` as first written: the eight root clock
gates on the spine halfway between the lower and upper lanes, a tree from
the ``core_clk`` pad down the spine, repair in four scenes (``func`` and
``shift``, slow and fast), a capacity reserve of 0.65, 0.5 and 0.15 on
Metal2, Metal3 and Metal4 to Metal5. Run r1 used the RTL and constraints of
534e30b (with RTL edits in the work tree), run r2 those of dcb8883 (with
RTL edits in the work tree), in which ``shift.sdc`` times ``rst_n`` as an
input.

2. Clock tree
=============

The tree builder ran straight down the spine, as the trace of the lane 0
gate's clock shows (run r1, slow corner).

.. code-block:: text

   u_pad_n_core_clk.u_pad   sg13g2_IOPadIn  at  982.0 2449.0
   clkbuf_0__00667_         sg13g2_buf_16   at 1016.2 2385.2
   clkbuf_2_0__f__00667_    sg13g2_buf_16   at 1001.8 1882.4
   clkbuf_leaf_0__00667_    sg13g2_buf_16   at  993.1 1372.1
   u_core.g_lane[0].u_lane.u_root_gate.u_icg  at 1011.8 1224.7

In r2 the tree builder gave a latency of 2.14 to 2.27 ns and 129 ps of skew
over 5,524 sinks. The four lane gates take their clock within 0.14 ns of
one another. Insertion from the pad stays below the 3.5 ns allowed.

3. Sign-off of r1
=================

Setup passed with +0.351 ns and the electrical checks passed. Removal in
``shift`` failed at all corners.

.. code-block:: text

   fail removal/shift/slow_1p08V_125C: -1.1792 ns, rst_n to
        u_core.u_spi_slave.req_toggle$_DFFE_PN0P_/RESET_B; 421 of 5387 endpoints miss
   fail hold/shift/fast_1p32V_m40C: -0.030784 ns, rst_n to u_core.u_link_ready_sync.stage1$_DFF_PN0_/D

The layout had been repaired against a ``shift.sdc`` that bounded ``rst_n``
by ``set_max_delay`` and left its hold unchecked, while sign-off's port
limits time every input in ``shift`` from the pin. The reset arrives 0.58 ns
after the pad, and the clock 1.90 ns. Commit 7c81ec7 put ``rst_n`` among the
shift inputs. The stages read the constraint files from the project, so r2
repaired removal with no change to the scripts.

4. Figures
==========

The table gives the figures of both runs: the flow's own at the routed
stage on extracted wires, worst over the four scenes, and sign-off's.

============================ ============ ============
Figure                       r1           r2
============================ ============ ============
Setup WNS, flow (ns)         +0.290       +0.466
Hold WNS, flow (ns)          +0.078       +0.093
Setup WNS, sign-off (ns)     +0.351       +0.325
Hold WNS, sign-off (ns)      -1.179       +0.047
Router violations            0            0
Antenna violations           0            0
Cell and macro area (um2)    1,509,989    1,566,724
============================ ============ ============

The area of r1 is that after the tree. The global routes ended over the
reserved capacity on 1,885 gcell edges in r1 and 3,209 in r2, all of them
edges that still had free tracks. Run r3 (``layout_r3.rst``) lowers the
reserve.

5. Open
=======

The floorplan check's scan-chain trace stopped in the routed r1 design,
because setup repair had put inverter pairs on some scan hops. All 5,387
scan inputs were reached from a scan flop or pad through buffers and an
even number of inversions. Commit 99a581e made the check follow inverter
pairs.
