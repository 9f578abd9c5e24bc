.. ===========================================================================
.. clock_tree_1_0.rst  Trace of the release 1.0 clock tree
.. ===========================================================================

===================================
Trace of the release 1.0 clock tree
===================================

1. Method
=========

The clock tree of the release 1.0 layout (layout of commit 6ba0220, run
release-1.0) was traced with ``make clock-trace`` (``scripts/clock_trace.tcl``)
on the final database and its extracted SPEF, at the slow corner with the 5%
late and early derates of the constraints. The script walks the clock net from
its pad through buffers, clock gates and the test clock multiplexers, assigns
every clock pin to the first clock gate below the pad (its branch), and splits
the insertion at each branch's latest pin into the pad, the trunk to the gate,
the gate, the branch to its leaf gate, the leaf gate and the leaf buffers.
"Earliest" is the early-derated arrival and "latest" the late-derated one, as
in the own insertion check. The functional mode was traced for ``core_clk``,
``lnk_in_clk`` and ``spi_sclk``, and the shift mode for ``core_clk``. The
same target follows every hold cell to the pin that its chain pads
(``scripts/hold_cells.tcl``) and reads that pin's hold slack in both modes
at the fast corner (``scripts/hold_cells.py``). The hold cells of the
earlier stages were counted in each stage's DEF.

2. Branches of ``core_clk``
===========================

The table below gives each branch of ``core_clk`` in the functional mode.
Levels count the cells from the pad to a clock pin, the pin included. The
link and SPI branches are the test clock gates of the two clock
multiplexers, and their figures are from the shift mode, where
``core_clk`` passes them.

====================== ===== ====== ======= ========= ======== ======== ======== =======
Branch                 Pins  Levels Buffers Area      Earliest Latest   Trunk to Below
                                            (um2)     (ns)     (ns)     gate     gate
====================== ===== ====== ======= ========= ======== ======== ======== =======
Lane 0 root gate       759   18-19  199     3,600     2.866    3.273    1.755    1.518
Lane 1 root gate       759   17-18  184     3,505     2.828    3.358    1.682    1.676
Lane 2 root gate       759   18     195     4,024     2.840    3.265    1.755    1.510
Lane 3 root gate       759   17-18  191     3,594     2.972    3.488    1.501    1.987
List root gate         637   18     181     3,173     2.868    3.410    1.748    1.662
Distributor            122   19-20  34      615       2.876    3.301    2.026    1.275
Distributor track      16    17     2       29        2.806    3.105    2.663    0.442
Entry FIFO write side  263   18     64      1,370     2.856    3.259    1.904    1.355
Record FIFO read side  69    19     29      450       2.862    3.269    2.031    1.238
Registers, demand      218   18     45      904       2.880    3.268    2.211    1.057
RECORDS prescaler      4     18     2       18        2.845    3.148    2.839    0.309
RECORDS upper bits     28    18     5       122       2.873    3.230    2.649    0.581
BIST root gate         107   19-20  24      441       2.893    3.286    2.271    1.015
Streamer               4     17     2       54        2.838    3.139    2.456    0.683
Ungated registers      26    18     36      486       2.859    3.210    none     none
Link test gate (shift) 777   17-19  276     5,284     2.836    3.316    0.736    2.580
SPI test gate (shift)  81    18     14      252       2.925    3.246    2.172    1.074
====================== ===== ====== ======= ========= ======== ======== ======== =======

In all, 1,483 clock buffers (27,922 um\ :sup:`2`) reach 4,530 ``core_clk``
pins from 2.806 to 3.488 ns, a spread of 0.682 ns. The 26 ungated registers
and the gates hang on 36 trunk buffers (486 um\ :sup:`2`).

The latest pin is ``g_lane[3].u_lane.modify_mask[2]`` at 3.488 ns. Its path
from the pad is listed below, with each cell's location in um.

.. code-block:: text

   cell            input   output  at              instance
   sg13g2_IOPadIn  0.065   0.198   968.0  2442.0   u_pad_n_core_clk.u_pad
   sg13g2_buf_16   0.201   0.343   1001.8 2377.6   clkbuf_0__00807_
   sg13g2_buf_8    0.367   0.528   1034.4 1806.8   clkbuf_2_0__f__00807_
   sg13g2_buf_4    0.557   0.735   994.1  1152.9   clkbuf_leaf_0__00807_
   sg13g2_buf_2    0.735   0.850   997.9  1152.9   clkbuf_3_0_0__00807_
   sg13g2_buf_4    0.851   0.992   1007.5 1152.9   clkbuf_4_0_0__00807_
   sg13g2_buf_4    0.994   1.134   1068.0 1175.6   clkbuf_5_0_0__00807_
   sg13g2_buf_4    1.134   1.265   1068.0 1202.0   clkbuf_6_0__f__00807_
   sg13g2_buf_2    1.266   1.495   1068.0 1217.2   clkbuf_leaf_1__00807_
   sg13g2_slgcp_1  1.501   1.797   993.1  1285.2   g_lane[3].u_lane.u_root_gate
   sg13g2_buf_16   1.801   1.987   1004.6 1307.9   clkbuf_0__00741_
   sg13g2_buf_8    2.019   2.216   1390.6 1742.6   clkbuf_2_0__f__00741_
   sg13g2_buf_16   2.231   2.429   1418.9 1738.8   clkbuf_leaf_0__00741_
   sg13g2_slgcp_1  2.461   2.725   1401.1 1644.3   g_lane[3].u_lane.u_modify_gate
   sg13g2_buf_16   2.726   2.938   1381.4 1648.1   clkbuf_0__00657_
   sg13g2_buf_4    3.005   3.280   1029.1 1716.1   clkbuf_2_0__f__00657_
   sg13g2_buf_4    3.283   3.486   1013.3 1795.5   clkbuf_leaf_3__00657_
   sink            3.488                           g_lane[3].u_lane.modify_mask[2]/CLK

The trunk reaches the root gate cluster at 0.53 ns, 1,160 um from the pad
over two buffers. The next six buffers stand within 75 um of one another at
the cluster and add 0.97 ns: they are a delay line. Below the root gate, the
modify stage's leaf gate stands in the lane region beside the memories, and
its registers in the spine, 370 um west, so its last two buffers add 0.76 ns.

3. Why every branch waits
=========================

The test clock gate of the link clock multiplexer takes ``core_clk`` first,
at 0.736 ns, and 2.580 ns of tree lie below it. Those are the buffers of the
link clock, which the tree builder builds as part of ``core_clk`` because
``core_clk`` reaches the link registers through the multiplexer's test input.
The multiplexer is held at the west end of the middle strip, so the tree below
it runs from the west edge to the east edge of the core. Every other branch is
balanced to that one: each root gate is fed through the delay line, and the
root gates' inputs arrive from 1.50 to 2.84 ns. Below their gates the lanes
and the list take 1.5 to 2.0 ns, which is what a tree of their size needs.

In the functional mode the test gate is closed and the link registers are
clocked from the link pad (2.136 to 2.542 ns), so the delay of about 0.7 ns
that every ``core_clk`` pin carries buys nothing in that mode. It matters
only in scan shift, where the link and SPI registers share ``core_clk``.

The rise from 16 to 18 levels between layouts r5 and r6 has the same cause.
Both layouts were built again from their commits (6f08504 and 0b05e57) to the
clock tree, with the clock tree script first committed in 5348e04, since
neither commit holds one. The tree builder reported the figures below.

============================== ================== ==================
Figure                         r5 (6f08504)       r6 (0b05e57)
============================== ================== ==================
Tree levels                    14                 20
Latency, tree builder          2.187 to 2.361 ns  2.906 to 3.080 ns
Link multiplexer at            610.8, 1381.6      557.0, 1279.5 (held, west box)
Link test gate at              none               1022.2, 1158.6 (root cluster)
Multiplexer test input, shift  0.811 ns           1.124 ns
Tree below the multiplexer     1.70 ns            2.08 ns
Root gate inputs, lanes        0.82 to 1.01 ns    1.49 to 1.70 ns
============================== ================== ==================

Commit 8937f6a added the test gate, which the root gate step matched by its
name and moved to the spine, and held the multiplexer at the west end. The
test clock then ran from the centre to the west edge and its tree back across
the core, 0.70 ns longer at its latest pin, and the tree builder delayed every
other branch by that much over six more levels. The rebuilt trees have 14 and
20 levels against the 16 and 18 recorded for r5 and r6, which the run record
of layout r4 took from runs of that time; the cause of that difference was not
traced, and the direction and the size of the rise agree.

4. Memory clocks
================

Each counter memory port has its own gate at the depth of the leaf gates, and
a ``sg13g2_buf_16`` below it drives the one macro pin. The macro clock pins
arrive within 0.04 ns before to 0.07 ns after the median register of their
lane, but after the registers that write them. For the worst data input
(``g_lane[0].u_count0``, ``A_DIN[5]``) the fast corner gives:

.. code-block:: text

   writer register  g_entry[0].word[5]/CLK   1.326 ns
   macro clock      A_CLK                    1.469 ns (0.143 ns later)
   library hold time                         0.350 ns
   data path without hold cells              0.232 ns (clock to Q, two gates)

so each data and address pin needed about 0.25 ns of hold cells.

5. Hold cells
=============

Hold cells (named ``hold*``) were counted in each stage's database.

================ ======= ========
Stage            Cells   Added
================ ======= ========
Placement        31      31
Clock tree       1,039   1,008
Global route     1,710   671
ECO              2,963   1,253
================ ======= ========

For all 2,963 cells of the final layout, the pin that each chain of them pads
and the mode in which that pin's hold slack is the lower are:

=================================== ======= =======
Padded pin                          Mode    Cells
=================================== ======= =======
Scan data (``SCD``), core registers shift   713
Scan data, link and SPI registers   shift   458
Memory data and address inputs      both    795
``D``, link and SPI registers       shift   325
``D``, link and SPI registers       both    97
``D``, core registers               both    258
Other (ahead of logic)              both    317
=================================== ======= =======

The scan chains are stitched by location in 40 um bands, so neighbours in a
chain hang on different leaf buffers, often of different branches, and every
such pair needs hold cells in scan shift. The memory inputs need them because
the macro clocks come after their writers (section 4). The link and SPI
registers' ``D`` pins need them in scan shift where data comes from
``core_clk`` registers across the two domains.

6. Conclusions for release 1.1
==============================

The trace gives these causes, each with the change that follows from it:

1. The link clock's tree, counted as a branch of ``core_clk``, sets the
   latency of every branch (about 0.7 ns). The test clock inputs are taken off
   while the tree is built, and each test gate is joined afterwards to the
   trunk net that brings its registers nearest to the core registers in scan
   shift. The link multiplexer stands in the middle, so its tree reaches the
   west and east ends equally.
2. The tree builder spends skew on timing unless its skew is bounded, and
   each branch spreads by 0.4 to 0.5 ns: its skew is bounded.
3. Memory clocks after their writers cost about 800 hold cells: each port
   gate's clock input moves up its branch until the memory inputs meet hold
   without cells.
4. Scan chains by location cost about 1,170 hold cells in scan shift: each
   chain keeps its flops and is stitched again in the order of the built
   tree.

7. Not run
==========

The trace was not run at the fast corner, and the power of each branch was
not read from the trace (the power check gives the clock tree as one group).
The trees of layouts r5 and r6 were rebuilt to the clock tree stage only,
with parasitics estimated from placement, not routed or extracted.
