.. ===========================================================================
.. closure_margin.rst  Setup and hold margins at the frozen outline
.. ===========================================================================

==============================================
Setup and hold margins at the frozen outline
==============================================

1. Outline
==========

The floorplan now places the frozen outline as fixed figures: a core of
1,265.76 by 2,003.40 um in a die of 2,026 by 2,762 um (5,595,812
um\ :sup:`2`, against the goal of at most 5,596,000 um\ :sup:`2`). The
frozen netlist fills 52.2% of that core as synthesized, and the floorplan
stage stops above a ceiling of 56%. It was run once on a copy of the netlist
with 3,000 unconnected ``sg13g2_buf_16`` cells added to the top, and stopped
before building anything:

.. code-block:: text

   floorplan: cells 503672 um2, macros 956494 um2, utilization 57.6% of the fixed core
   floorplan: the netlist fills 57.6% of the fixed 1265.76 x 2003.40 um core, over the
     ceiling of 56%. The outline is frozen, so the netlist must shrink or the outline be
     derived again.

With the frozen netlist the first run at the fixed figures gave the same
slacks after the tree as the signed-off layout (+0.064 ns setup, +0.100 ns
hold).

2. Starting point
=================

The signed-off layout of commit 4cc9614 (runs signoff-r2 and signoff-r3) had
+0.081 ns of setup slack at the slow corner and +0.025 ns of hold slack at
the fast corner. Its ten worst paths in each mode are listed below from the
sign-off reports of run signoff-r3.

========================================== ======= ===================================
Setup, func, slow corner                   Slack   Bound by
========================================== ======= ===================================
spi_mosi to ``write_frame``,               0.081   hold padding of the input:
``address_shift[0]``, ``req_wdata[0]``,    to      six delay cells (3.6 ns) and two
``data_shift[0]``, ``req_addr[0]``         0.154   buffers from the repair on global
                                                   routes
lnk_in_data[9] to slot words 9 of slots    0.221   hold padding of the input: ten
1 and 2; lnk_in_data[15] and [9] to slot   to      delay cells (5.9 ns), four of them
3                                          0.337   from the repair on global routes
rst_n to the link FIFO's reset bypass      0.311   a long buffered net from the south
multiplexer (one core period)                      pad and five delay cells
========================================== ======= ===================================

========================================== ======= ===================================
Setup, shift, slow corner                  Slack   Bound by
========================================== ======= ===================================
``lnk_out_clk``, the core clock's falling  1.608   the clock path through the link
edge leaving as data                               clock multiplexer and the east
                                                   pad (4.1 ns into 10 pF) against
                                                   the 10 ns output delay
Nine link outputs                          18.95   the same pads, a whole period
                                           to
                                           19.25
========================================== ======= ===================================

========================================== ======= ===================================
Hold, func and shift, fast corner          Slack   Bound by
========================================== ======= ===================================
Counter memories' ``A_DIN`` from their     0.025   the macro's hold time (0.35 ns),
entry registers, lanes 1 to 3 (ten         to      a macro clock 0.15 ns later than
paths, the same in both modes)             0.081   the launching registers, and no
                                                   repair on extracted wires
========================================== ======= ===================================

3. Causes
=========

In the shift mode every input is timed against ``core_clk`` with a minimum
delay of 0 ns, and the core clock reaches the link and SPI registers
1.3 ns after its pad at the fast corner. The repair after the tree padded
each link and SPI input by that much, with six delay cells that take 3.6 ns
at the slow corner. On global routes the hold repair, at a margin of
0.15 ns, then added up to four more on the shared input nets of the link.
On extracted wires the same paths held 0.82 ns of hold slack in the shift
mode and 2.0 ns in the functional mode: that padding served no check.

The counter memories' data inputs need 0.35 ns of hold at the fast corner
(-55 C view), and their port gate puts their clock 0.15 ns behind the entry
registers. The repair on global routes left them 0.15 ns, which extracted
wires cut to 0.056 ns in the flow's own timing and 0.025 ns in sign-off's.
The flow's extraction also took a tenth of sign-off's cut resistance.

No path was bound by logic depth, a wire across a channel or the tree's
skew, so the floorplan and the placement were left as they were.

4. Fixes
========

The fixes below were made in the layout scripts and, for power, in the RTL.

* The repair on global routes brings hold only near, at a margin of
  0.05 ns.
* A new stage on the routed database (``flow/eco.tcl``) extracts the
  wires with sign-off's cut resistances, repairs hold to 0.10 ns, and then
  steps every delay cell on a path with under 0.5 ns of setup down to a
  faster cell as long as its hold slack stays above 0.10 ns. The nets of
  new, moved and resized cells are routed again.
* A leaf cluster of the tree is at most 100 um across. The first layout
  with the fixes above had one register 350 um from its cluster, with
  161 ps of clock slew at the typical corner against 150 ps.
* ``RECORDS`` counts in a four-bit prescaler on its own gate (review
  finding F3). This change was made for the x4 power ratio, not for timing.

Each idea was judged in the flow's own timing after the tree, on global
routes and on extracted wires, and then by sign-off's timing checks alone
(``--only slack,clocks,electrical``) on the finished layout. The flow's
figures for the two layouts are listed below.

================ ======================== ========================
Stage            Before: setup / hold     After: setup / hold
                 func slow / func fast    func slow / func fast
================ ======================== ========================
After the tree   +0.064 / +0.100          +0.554 / +0.100
Global route     +0.128 / +0.004          -0.231 / -0.011
Repaired         +0.032 / +0.150          +0.313 / +0.093
Extracted        +0.053 / +0.056          +0.161 / +0.064
ECO stage        (none)                   +0.479 / +0.129
================ ======================== ========================

The ECO stage stepped 199 delay cells down and added 1,253 hold cells, and
the cell area rose from 1,492,833 to 1,498,083 um\ :sup:`2` (59%).

5. Result
=========

Sign-off's timing checks on the layout built from commit 6ba0220 gave
+0.453 ns of setup slack at the slow corner and +0.093 ns of hold slack at
the fast corner, in both modes, against aims of +0.30 ns and +0.05 ns. The
insertion delay of ``core_clk`` is 3.10 ns and the largest clock-pin slew
57 ps. The ten worst paths are now:

========================================== ======= ===================================
Setup, func, slow corner                   Slack   Bound by
========================================== ======= ===================================
Counter memories' ``B_DOUT`` to their      0.453   the macro's clock-to-output
read-word registers (lanes 0, 2 and 3),    to      (5.56 ns of 7.142 ns)
unit list's ``A_DOUT`` to ``unit_entry``   0.528
========================================== ======= ===================================

========================================== ======= ===================================
Hold, func and shift, fast corner          Slack   Bound by
========================================== ======= ===================================
Counter memories' ``A_DIN`` and ``A_ADDR`` 0.093   the macro's hold time, padded to
from their entry registers                 to      the ECO stage's margin
                                           0.121
========================================== ======= ===================================

In the shift mode the worst setup path is still ``lnk_out_clk`` at
+1.642 ns, bound as before. The SPI input's setup is no longer among the ten
worst. It stays bound by
the padding that the shift-mode hold needs, at +0.5 ns or more. The run
record of the release gives the whole sign-off's figures before and after.

6. Not done
===========

The outline was not changed, so NW.b1 spacing and the 53% starting
utilization are as before. The shift-mode port budget was not touched: a
minimum input delay above 0 ns, which would free the link and SPI inputs
of their padding, is not what the specification asks for.
