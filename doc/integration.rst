.. ===========================================================================
.. integration.rst  Zuera-RA board and chip integration notes
.. ===========================================================================

==========================
Zuera-RA integration notes
==========================

One Zuera-RA sits on each test-site board. The fail-capture FPGA drives its
input link, the repair-solution processor takes its output link, and a host
configures it over SPI. These notes give what the board and the chip
integration must provide. Ports, formats and registers are given in the
Zuera-RA interface.

1. Pads and supplies
====================

The pad ring has 64 pads. Each side holds the pads below in placement order,
west and east from south to north, north and south from west to east.

====== ======= ===================================================================
Side   Pads    Order
====== ======= ===================================================================
West   21      ``lnk_in_data[0]`` to ``[7]``, ``lnk_in_sop``, IOVDD,
               ``lnk_in_clk``, IOVSS, ``lnk_in_valid``, ``lnk_in_data[8]`` to
               ``[15]``
East   17      VDD, VSS, ``lnk_out_data[0]`` to ``[3]``, IOVDD, ``lnk_out_sop``,
               ``lnk_out_clk``, ``lnk_out_valid``, IOVSS, ``lnk_out_data[4]`` to
               ``[7]``, VDD, VSS
North  13      ``scan_in[0]``, ``scan_in[1]``, ``scan_out[0]``, ``scan_out[1]``,
               IOVDD, VDD, ``core_clk``, VSS, IOVSS, ``scan_out[2]``,
               ``scan_out[3]``, ``scan_in[2]``, ``scan_in[3]``
South  13      VDD, VSS, ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``,
               IOVDD, IOVSS, ``rst_n``, ``test_mode``, ``scan_en``, VDD, VSS
====== ======= ===================================================================

The supplies are listed below. The west side has no core supply pair, and
the core ring joins its pads to the core pairs of the other sides.

========= ============================== ===============================================
Supply    Pairs                          Level
========= ============================== ===============================================
VDD, VSS  5 (east 2, north 1, south 2)   1.20 V typical, timed from 1.08 V to 1.32 V
IOVDD,    4 (one on each side)           3.3 V typical, pads timed from 3.0 V to 3.6 V
IOVSS
========= ============================== ===============================================

Every output pad has a 30 mA driver and is timed into 10 pF. No output is
ever left floating. ``spi_miso`` is driven low whenever it carries no read
data, so it cannot share a line with the output of another SPI device.
``scan_out`` is driven low outside test mode.

2. Power-up and reset
=====================

The chip is brought up in the order below.

1. ``rst_n`` is held low while the supplies come up and the clocks start.
   The reset takes effect at once, and each clock domain leaves it on the
   second rising edge of its own clock after ``rst_n`` rises, so
   ``core_clk`` and ``lnk_in_clk`` must both run. ``rst_n`` must stay low
   for at least 20 ns, which covers its paths inside the chip, bounded to
   one core period, and the least reset pulse of the flip-flops (Zuera-RA
   specification, section 2.2). During reset ``lnk_out_clk`` runs from the
   second rising edge of ``lnk_in_clk`` after ``rst_n`` falls, and
   ``lnk_out_valid``, ``lnk_out_sop``, ``scan_out`` and ``spi_miso`` are
   low.
2. The host keeps ``spi_cs_n`` high until ``rst_n`` has risen. A frame can
   start at once after that.
3. The host writes ``LANE_EN`` with a bit for each DQ nibble in use, then
   ``THRESH`` and ``GEOM``. Each ``LANE_EN`` bit that is set starts a clear of
   its lane.
4. The host polls ``STATUS`` until ``CORE_READY`` and ``LINK_READY`` are 1
   and the active lanes in bits [11:8] equal ``LANE_EN``. The clear takes
   256 core cycles (1.83 us).
5. The FPGA starts sending records.

Records sent before step 4 completes are discarded and counted in
``CLEAR_DROPS``. ``THRESH`` and ``GEOM`` may be rewritten later, and they
then apply to the records that follow. With ``LANE_EN`` at 0 a fail record
yields nothing, but a step marker still yields its marker entry.

3. Clocks
=========

The three clocks are asynchronous to one another and are listed below.
Inputs are timed with 0.5 ns transitions.

============== ===== ================= ===========================================================
Clock          Pad   Frequency         Requirement
============== ===== ================= ===========================================================
``core_clk``   north up to 140 MHz     Runs whenever the chip is in use, for SPI reads and for
                                       the release of reset too. It must not be slower than
                                       ``lnk_in_clk``, because the core takes one record every
                                       four core cycles and the link delivers one every four link
                                       cycles.
``lnk_in_clk`` west  up to 100 MHz     Forwarded by the FPGA beside the input data. It also
                                       clocks the output link and returns as ``lnk_out_clk``, so
                                       it runs whenever entries are to be sent.
``spi_sclk``   south up to 20 MHz      Mode 0, low while idle. It may stop between frames.
============== ===== ================= ===========================================================

The 160 MHz speed grade runs ``core_clk`` at up to 160 MHz with the other
two clocks unchanged (section 12). An SPI request is answered by the core
within a few ``core_clk`` cycles. At the frame spacing of the Zuera-RA
interface, section 4.2, no request is dropped while ``core_clk`` runs at
45 MHz or more. If ``core_clk`` is stopped, the first request waits and is
carried out when the clock runs again, and a read in that frame returns 0.
Every later request is dropped until that one has been answered, so a read
returns 0 and a write is lost. A soft reset written while ``lnk_in_clk`` is
stopped resets the link side only once the clock runs again, and until then
the core takes no record and sends no entry (Zuera-RA interface, section
8.12). After ``CTRL.LINK_RST`` the host waits for ``STATUS.LINK_READY`` as
after any reset. ``CTRL.CORE_RST`` leaves ``LINK_READY`` at 1, so after it
the FPGA sends no record until the link side has left reset, which it does
on the sixth rising edge of ``lnk_in_clk`` after the clock runs again at
100 MHz.

4. Link timing at the pins
==========================

Both links are source-synchronous, with the clock forwarded beside the data.
The budgets are given in the Zuera-RA interface, section 7, and count from
the clock at its pin, so skew between clock and data on the board counts
against them.

The FPGA launches each input beat on a rising edge of ``lnk_in_clk``. At the
chip's pins ``lnk_in_valid``, ``lnk_in_sop`` and ``lnk_in_data`` must change
no earlier than 0.8 ns and settle no later than 4.5 ns after that edge, and
the chip samples them on the next rising edge. Records are sent at most one
every four link cycles.

``lnk_out_valid``, ``lnk_out_sop`` and ``lnk_out_data`` change after a rising
edge of ``lnk_out_clk`` at the pins and are stable 4.5 ns before the next
one, where the receiver samples them. The chip gives no hold margin beyond
0 ns at its pins, so the receiver's hold time must be covered by routing the
data no shorter than ``lnk_out_clk``. The receiver takes entries back to
back, one every eight link cycles, and discards an entry cut off by a reset
(Zuera-RA interface, section 3.1).

4.1 Stopping lnk_out_clk between entries
----------------------------------------

Release 1.2 can stop ``lnk_out_clk`` while no entry is sent, which saves
almost all of the I/O supply at idle and in the x4 workload (section 10).
The board uses it as follows.

1. The receiver must capture beats on the rising edges of ``lnk_out_clk``
   alone, accept a clock that stops low for any number of cycles, and
   finish with an entry within four edges after the one that captures its
   last beat. A receiver that needs the clock all the time, such as one
   behind a PLL, leaves the bit clear.
2. After reset the host writes ``CTRL`` with bit 2 set (0x4) and reads it
   back. Release 1.1 reads 0 there, and then keeps the clock running.
3. Every later write of ``CTRL`` carries bit 2, because the register is
   written whole: a link reset is written as 0x6 and released with 0x4.
   ``rst_n`` clears the bit, and the clock runs until it is set again.
4. The first entry after a stop reaches the receiver two link cycles later
   than with the bit clear, behind two edges with ``lnk_out_valid`` low.
   The record rate and the output link's throughput do not change.

In scan shift the clock passes as in release 1.1. The exact rules are given
in the Zuera-RA specification, section 11.2.

5. Steps and devices
====================

The FPGA sends a step marker (opcode 2, with its tag in bits [63:48]) after
the last record of every pattern step. The marker entry with the same tag
leaves after every entry of the step and reports the cell entries lost and
the markers skipped. The lists hold four barriers, so at most four steps can
wait for their marker entries, and a fifth marker is skipped (Zuera-RA
interface, section 8.5). On average the output link carries one entry for
every two records, and the 256-entry cell list absorbs bursts above that.

The counts build up over all steps of one device. Between devices the host
proceeds as below.

1. It waits until the marker entry of the device's last step has been
   received, or ``MARKERS`` has counted it. A clear discards a marker still
   waiting in the record FIFO.
2. The FPGA holds back the next device's records.
3. The host writes ``CMD.CLEAR``.
4. The host polls ``STATUS.CORE_READY`` until it is 1, about 1.9 us later.
5. The FPGA sends the next device's records.

A change of ``CLEAR_DROPS`` across a device shows records sent during the
clear. The status counters are not reset by a clear, so the host reads them
as differences from one device to the next.

6. BIST
=======

BIST runs a March C- test over all ten memories at speed, in functional mode
on ``core_clk``. Because it empties the lists, the host runs it between
devices, in the steps below.

1. The host waits until the marker entry of the last step has been
   received, and the FPGA holds back the next records.
2. The host writes ``CMD`` with ``BIST_START`` (bit 1) set.
   ``STATUS.BIST_BUSY`` rises and ``STATUS.CORE_READY`` falls.
3. The host polls ``STATUS`` until ``BIST_DONE`` (bit 3) is 1. The test
   takes 23,058 core cycles once the lanes are idle, about 165 us at
   140 MHz and 144 us at 160 MHz.
4. The host reads ``BIST_RESULT``. A value of 0 is a pass, and
   ``STATUS.BIST_FAIL`` (bit 4) is set when any of its bits is set.
5. The host polls ``STATUS`` until ``CORE_READY`` is 1 again. The enabled
   lanes are cleared after BIST, which takes another 256 core cycles.
6. The FPGA sends records again.

Records and markers that arrive during BIST are discarded and counted in
``CLEAR_DROPS``. A ``CMD.BIST_START`` written while BIST runs is ignored.
The result is kept until the next ``CMD.BIST_START`` or core reset.

Each bit of ``BIST_RESULT`` reports one memory port, as listed below
(Zuera-RA interface, section 5.2). Lane *i* is 0 to 3.

=============== ================================= ==============================================
Bit             Memory and port                   Instance
=============== ================================= ==============================================
4i              lane *i*, counter memory 0, A     ``u_core.g_lane[i].u_lane.u_count0.u_sram.u_macro``
4i + 1          lane *i*, counter memory 0, B
4i + 2          lane *i*, counter memory 1, A     ``u_core.g_lane[i].u_lane.u_count1.u_sram.u_macro``
4i + 3          lane *i*, counter memory 1, B
16              unit list                         ``u_core.u_list_store.u_list_unit.u_macro``
17              cell list                         ``u_core.u_list_store.u_list_cell.u_macro``
=============== ================================= ==============================================

Lanes 0 and 1 lie in the west half of the core, lane 0 to the south, and
lanes 2 and 3 in the east half, lane 2 to the south. The two list memories
stand side by side north of the centre, the unit list to the west. In the
bench's BIST run on the final netlist (``make check-bist``), ``BIST_DONE``
is set between 22,761 and 23,157 core cycles after ``CMD.BIST_START``, and
``BIST_RESULT`` reads 0. In the same check, a read-data bit stuck in each
memory in turn is named by its own result bit alone, in each of the ten
runs, and a last run with the bits released reads 0.

7. Test mode and scan
=====================

In functional use ``test_mode`` and ``scan_en`` are held low. With
``test_mode`` high the link and SPI clocks are replaced by ``core_clk``, and
every reset synchronizer is bypassed, so ``rst_n`` drives the reset of every
register directly and is held high while patterns are shifted. Patterns are
shifted with ``scan_en`` high at up to 25 MHz on ``core_clk``, with the scan
ports timed as in the Zuera-RA interface, section 7. Chain *i* runs from
``scan_in[i]`` to ``scan_out[i]``, and the four chains hold every register of
every domain, in lengths equal within one register. The order of the flops
in a chain follows the clock tree, not their place in the RTL, so a pattern
generator takes it from the final netlist. Only shift is timed by the
sign-off, and capture cycles with ``scan_en`` low are not. In test mode the
link and SPI registers are clocked through the test clock gates, and the
link registers come about 0.3 to 0.4 ns after the core registers, which
the shift timing holds but a capture cycle would have to hold too.

The chains of the final netlist are listed below, as ``make check-scan``
traces them from pad to pad. None of them inverts, and together they hold
all 5,351 scan flops. A full load takes 1,338 shift cycles, 53.5 us at
25 MHz. In the check's shift simulation of the netlist, each chain's first
bit reaches its ``scan_out`` after exactly its length.

===== ============== =============== =======
Chain Input          Output          Flops
===== ============== =============== =======
0     ``scan_in[0]`` ``scan_out[0]`` 1,338
1     ``scan_in[1]`` ``scan_out[1]`` 1,338
2     ``scan_in[2]`` ``scan_out[2]`` 1,338
3     ``scan_in[3]`` ``scan_out[3]`` 1,337
===== ============== =============== =======

8. Monitor keep-out
===================

The north-east corner of the core is kept free for the monitor. The
keep-out is a square of a quarter of the core width. It measures 316.32 um
and spans x = 1,329.12 um to 1,645.44 um and y = 2,065.08 um to
2,381.40 um from the die's south-west corner. It holds no cell, no macro and
no shape of Zuera-RA on Metal1 to Metal5. Only the TopMetal1 and TopMetal2
straps of the power grid cross it, at a pitch of 50 um, and anything placed
there shares those layers with them. The outline, and with it the square,
is fixed (Zuera-RA specification, sections 9.1 and 9.4).

9. Hand-off views
=================

The views of the final layout are written by ``make views`` into the folder
``views`` of the build (``build/zuera`` unless ``RESULTS`` is set), and
``make signoff`` builds them too. The same target then checks each view
once against its source (``make check-views``) and fails on a mismatch.
The figures in this section come from the final layout of release 1.1,
built from commit ea8c16a, whose DEF and GDS the whole sign-off run read.

9.1 Views
---------

The views and the check of each are listed below. CORNER stands for the
corner names of section 9.2.

=================== ============================= ======================= ==========================
View                File                          Checked against         Check
=================== ============================= ======================= ==========================
GDS with seal ring  ``zuera.gds``                 not checked again       sign-off DRC and LVS
and fill
LEF abstract        ``zuera.lef``                 final DEF               ``check-views-lef``
Liberty             ``zuera_CORNER.lib``          flat timing             ``check-views-liberty``
Netlist             ``zuera.v``                   RTL                     ``check-views-netlist``
Netlist with        ``zuera_pg.v``                not checked
supply pins
SPEF                ``zuera_CORNER.spef``         not checked by make
SDC, two modes      ``zuera_func.sdc``,           constraints             ``check-views-sdc``
                    ``zuera_shift.sdc``
=================== ============================= ======================= ==========================

The GDS is the finish stage's own, copied, and the sign-off's DRC (the
kit's deck without its extra rules) and LVS passed on it. The kit's DRC
runner with its extra rules, and a stricter copy of its antenna deck, marked
nothing in the project's own cells and wires of release 1.2's GDS; their
markers lie inside the kit's pads and SRAMs (run record "Hand-off checks of
release 1.2"). The netlist with
supply pins is written from the same database as the plain one. The SPEF
files come from one extraction with the kit's rules file, made as the
sign-off extracts, and were compared once with the sign-off run's own
files, from which they differ only in the header.

9.2 Corners and parasitics
--------------------------

Each Liberty view is written in a session of its own with one corner
loaded, because with several corners loaded the fast view takes the slow
corner's clock-to-output. The corners are listed below.

================= ================ ========== =================================
Corner            Core supply,     Pad supply SPEF capacitance
                  temperature
================= ================ ========== =================================
slow_1p08V_125C   1.08 V, 125 C    3.0 V      1.12 of nominal
typ_1p20V_25C     1.20 V, 25 C     3.3 V      nominal
fast_1p32V_m40C   1.32 V, -40 C    3.6 V      0.88 of nominal
================= ================ ========== =================================

The SRAMs' fast view is characterized at -55 C and stands for the fast
corner. The kit's rules file holds one nominal model, so the slow and fast
SPEF scale its capacitance through their ``C_UNIT``. The nets from each pad
cell to its bond pad carry no parasitics, as in the sign-off. The router's
own extraction puts 1.62 pF on each of these nets and, with them, read the
slow setup slack of the layout of commit fd0560e as -0.121 ns instead of
+0.081 ns, on the SPI input path.

9.3 Timing views
----------------

Each Liberty view is compared with flat timing of the final database at the
same corner, with the functional constraints and that corner's SPEF. Every
link and SPI data port is compared, together with the forwarded
``lnk_out_clk``. The asynchronous ``rst_n`` and ``spi_cs_n`` are not. Setup
and hold are the data delay from the pin to the register, less the clock's
insertion delay, plus the register's own check. They include the 5% derates
of the constraints but no clock uncertainty, which is left to the user.
Delay arcs carry no derate, since the timing that uses the view applies its
own, and they are compared with flat timing without derate. The tables are
read at the constraints' 0.5 ns input transition and 10 pF load, and every
arc must agree within 20 ps.

The results are listed below, with the slacks that each view's session
reads on the layout in the functional mode.

================= ============== ============= ====== ===========================
Corner            Setup slack    Hold slack    Arcs   Largest difference
================= ============== ============= ====== ===========================
slow_1p08V_125C   +0.588 ns      +0.230 ns     122    +12.2 ps, ``lnk_out_sop``
typ_1p20V_25C     +2.448 ns      +0.163 ns     122    +2.4 ps, ``lnk_out_sop``
fast_1p32V_m40C   +3.120 ns      +0.073 ns     122    +0.8 ps, ``spi_miso``
================= ============== ============= ====== ===========================

The largest differences fall on the output delays, whose tables step from
6 pF to 14 pF around the 10 pF load. The port figures of the views are
listed below, in ns. Setup and hold are the worst over the ports and both
edges of the data. Output delays count from the rising clock at its pin and
carry no derate.

=========================== ============= ============= =============
Figure                      slow          typ           fast
=========================== ============= ============= =============
``lnk_in_*`` setup          3.22          2.14          1.55
``lnk_in_*`` hold           -0.91         -0.56         -0.39
``spi_mosi`` setup          3.53          2.34          1.67
``spi_mosi`` hold           -2.10         -1.31         -0.89
``lnk_in_clk`` to           8.24 to 9.13  4.90 to 5.56  3.22 to 3.73
``lnk_out_*``
``lnk_in_clk`` to           6.58          4.05          2.80
``lnk_out_clk``
``spi_sclk`` to             5.65 to 6.14  3.28 to 3.78  2.16 to 2.62
``spi_miso``
=========================== ============= ============= =============

9.4 Abstract, netlist and constraints
-------------------------------------

The LEF's outline of 2,026 x 2,762 um equals the die. Its 50 pins match the
DEF's in name, direction, use and all 64 shapes, which are the bond pads,
on Metal5 for signals and on TopMetal2 for the supplies. Each layer that
the layout uses is obstructed whole, Metal5 over the bond pads' extent, and
the check finds every one of the 1.8 million shapes of wires, vias, cells,
macros, pads and the keep-out on Metal1 to TopMetal2 under an obstruction.
The pins therefore lie under obstructions of their own layer, so the LEF
serves for placement and bonding, not for routing to the pins.

The netlist without supply pins is proved equivalent to the RTL as the
placed netlist is, with ``scan_en`` held at 0, the scan outputs taken off
and the bond pads dropped. The check passes and leaves out 43,088
instances without logic, such as fill cells, and compares the ten SRAMs
and the pads at their pins.

Each SDC view is timed at the slow corner against the constraint file of
its mode. In the functional mode all 131 slacks of path groups and ports
and 122 port times agree within 1 ps, and in shift mode all 36 slacks and
32 port times.

9.5 Masks of release 1.4
------------------------

Release 1.4 is release 1.2's layout with the list memories' supply straps
widened and joined to the second half of each array (Zuera-RA
specification, section 13). Against release 1.2's GDS two masks change,
listed below. Every other layer and datatype, the front-end layers, the
fill of every layer and the seal ring stay the same, so a wafer run of
release 1.2 can take release 1.4 with these two masks alone.

=========== ===== ===============================================================
Layer       GDS   Change
=========== ===== ===============================================================
Metal5      67/0  128 straps over the two list memories 0.27 um wider (5.10 to
                  5.37 um), 4,096 um2 more metal
Via4        66/0  30,784 cuts added in 192 arrays of one row over the list
                  memories' bars
=========== ===== ===============================================================

The via arrays' Metal4 enclosures lie inside the memories' own Metal4 bars,
so the Metal4 mask (50/0) is unchanged. The own mask check compares every
layer and datatype of both files polygon for polygon (``make metal-masks``,
run record "Release 1.4, a metal-only ECO on release 1.2"). The netlist,
the views' timing and the pins are release 1.2's, and the views of release
1.4 are written and checked as in section 9.1 from its own final database.

10. Board power
===============

The chip draws from two supplies. VDD feeds the standard cells, the SRAMs
and the core side of the pads, and IOVDD feeds the pad drivers. The mean
power and current of each supply in the three workloads of the Zuera-RA
specification, section 5.2, are listed below at the typical corner (VDD
1.20 V, IOVDD 3.3 V, 25 C) and the slow corner (1.08 V, 3.0 V, 125 C). The
figures come from the final layout of release 1.1, built from commit
ea8c16a, with ``core_clk`` at
140 MHz, ``lnk_in_clk`` at 100 MHz and 10 pF on every output. VDD holds the
SRAMs' power, which rests on their abstract Liberty views, so the VDD
figures and the totals are estimates (Zuera-RA specification, section 5.3).
The wires are taken at nominal capacitance. With the slow timing corner's
capacitance the standard cells drew 2.5% more at the slow corner on an
earlier layout.

========= ======== ========= ========= =========== =========== ==========
Workload  Corner   VDD (mW)  VDD (mA)  IOVDD (mW)  IOVDD (mA)  Total (mW)
========= ======== ========= ========= =========== =========== ==========
Full      typical  7.707     6.42      17.427      5.28        25.134
x4        typical  3.135     2.61      17.403      5.27        20.539
Idle      typical  0.732     0.61      17.393      5.27        18.126
Full      slow     6.204     5.74      14.048      4.68        20.253
x4        slow     2.541     2.35      14.029      4.68        16.571
Idle      slow     0.608     0.56      14.021      4.67        14.629
========= ======== ========= ========= =========== =========== ==========

Almost all of IOVDD is taken by ``lnk_out_clk``, which toggles at 100 MHz
into its load in every workload (17.39 mW of the 17.43 mW at the typical
corner). Its switching power follows the load on the board, at about
1.09 mW per pF at 3.3 V and 100 MHz. The workloads send few entries (six in
the full-load run), so the other link outputs barely switch in them. A
stream of entries switches them too, and each output that toggles in every
link cycle into 10 pF adds about 5.4 mW at 3.3 V. That case, and the power
during BIST, clears and configuration, were not simulated for release 1.1.

10.1 Release 1.2
----------------

The table below gives release 1.2 (layout of commit eaa90e8) with
``CTRL.OUT_CLK_STOP`` clear and set, and a stream of back-to-back entries
that keeps the output link busy, which is the most a board sees: full-load
records with every fail left residual, so that each record yields a cell
entry at twice the rate the link carries. The runs with the bit set and the
stream come from a bench that reproduces the locked bench's workloads with
the bit written during configuration; with the bit clear it gave the same
power as the locked bench on the same netlist.

========= ===== ======== ========= ========= =========== =========== ==========
Workload  Bit   Corner   VDD (mW)  VDD (mA)  IOVDD (mW)  IOVDD (mA)  Total (mW)
========= ===== ======== ========= ========= =========== =========== ==========
Full      clear typical  7.719     6.43      17.409      5.28        25.127
x4        clear typical  3.145     2.62      17.385      5.27        20.530
Idle      clear typical  0.741     0.62      17.374      5.26        18.116
Stream    clear typical  11.766    9.80      41.864      12.69       53.629
Full      set   typical  7.714     6.43      0.085       0.03        7.799
x4        set   typical  3.141     2.62      0.035       0.01        3.176
Idle      set   typical  0.737     0.61      0.000       0.00        0.737
Stream    set   typical  11.786    9.82      41.466      12.57       53.252
Full      clear slow     6.214     5.75      14.054      4.68        20.268
x4        clear slow     2.549     2.36      14.035      4.68        16.584
Idle      clear slow     0.615     0.57      14.027      4.68        14.642
Stream    clear slow     9.508     8.80      33.799      11.27       43.307
Full      set   slow     6.210     5.75      0.069       0.02        6.279
x4        set   slow     2.546     2.36      0.029       0.01        2.574
Idle      set   slow     0.612     0.57      0.000       0.00        0.612
Stream    set   slow     9.523     8.82      33.478      11.16       43.001
========= ===== ======== ========= ========= =========== =========== ==========

With the bit set the I/O supply falls to what the entries themselves
switch, and the board's idle figure to the chip's core. A stream keeps the
clock running with the bit set too, so the board's supplies must still be
sized for the stream: about 54 mW at the typical corner.

10.2 Supply current during BIST
-------------------------------

BIST was not simulated for power, so its core supply is estimated from its
memory accesses. Each access is taken at the energy per read or per write
that the kit's Liberty views of the SRAMs give at the clock pin, with the
address and data pins left out. The views are abstract, so the figures are
estimates. In the list pass both list memories take one access in every
cycle, and in a counter pass two counter memories take one access each per
cycle, half of them reads and half writes (March C-). Full load is counted
the same way: each record reads 12 counter words, three per nibble, and
writes almost none, because a fail under a folded unit writes nothing. The
standard cells are those of the Zuera-RA specification, sections 5.3 (four
lanes) and 12.10 (two lanes), and are taken at their idle figure during
BIST, which BIST's own logic exceeds.

The estimate is listed below.

=============================================== ============= =============
Figure                                          Typical       Slow
=============================================== ============= =============
List memory (256x64) read, write (pJ)           49.63, 63.44  42.14, 53.29
Counter memory (256x32) read, write (pJ)        26.01, 33.45  21.95, 28.01
BIST list pass, both list memories (mW)         15.83         13.36
BIST counter pass, two counter memories (mW)    8.32          6.99
BIST list pass with idle standard cells (mW)    16.54         13.94
BIST list pass with idle standard cells (mA)    13.8          12.9
Full load, counter memory reads (mW)            7.80          6.59
Full load with standard cells, four lanes (mW)  14.65         12.06
Full load with standard cells, four lanes (mA)  12.2          11.2
Full load with standard cells, two lanes (mW)   14.47         11.91
=============================================== ============= =============

The list pass draws 1.13 to 1.17 times full load's core supply at either
corner and lane count, by this estimate, for the last 2,562 core cycles
(18.3 us) of each BIST run. A counter pass draws about 0.6 times full load.
The entry stream of section 10.3 draws more than either, and sizes the
board's VDD.

BIST's list pass was then simulated on release 1.2's final netlist, which
is also release 1.4's, and taken by the method of the three workloads with
the SRAMs at their counted accesses (section 10.3, ``make metal-bist-ir``).
Its core supply draws 18.89 mW at the typical corner and 15.83 mW at the
slow corner, 1.28 and 1.30 times full load's on the same basis, of which
the list memories take 15.82 and 13.36 mW. With the SRAMs as the power
analysis reads them the same run gave 16.09 and 13.26 mW.

The project's own IR script feeds each rail at its five bond pads with the
kit's layer resistances. At 1.25 times the list pass's power, at the
typical corner, it reads the drops below.

=================================== ============ ============ =========
Layout and SRAM power               VDD          VSS          Limit
=================================== ============ ============ =========
Release 1.2, analysed               1.232%       1.748%       1.6%
Release 1.2, counted                1.496%       2.126%       1.6%
Release 1.4, analysed               0.196%       0.174%       1.6%
Release 1.4, counted                0.222%       0.194%       1.6%
=================================== ============ ============ =========

On release 1.2 the worst pins were the list memories' own, since the grid
joined only one half of each array; on release 1.4 the worst pins are a
clock gate of the list store (VDD) and a list memory's pin (VSS), and the
standard cells alone see at most 0.22% and 0.19%. At full load on the
counted basis the script reads 0.171% and 0.126% on release 1.4. Release
1.2's layout fails the limit at this power, and release 1.4 replaces it.
The figures rest on the SRAMs' abstract Liberty views and are estimates.

10.3 SRAM power and release 1.4
-------------------------------

The power analysis reads an SRAM's access energy at its clock pin, times
the pin's toggle rate, times the probability that the energy's condition
holds, built as a product of independent pins. The counter memories'
port clocks are gated to their access cycles and their ``MEN`` and
``REN`` are one net, so each read is booked at the square of its duty,
and the analysis gave the SRAMs 0.678 mW at full load at the slow corner
against 6.600 mW counted access by access from the full-load run (12.002
counter reads per record, as the specification expects). The SRAM figures
of sections 10, 10.1 and 10.2 up to this release are on the analysed basis
and are low by that much. Release 1.4's figures are counted: every clock
edge of every macro port in the run's window, at the Liberty energy of the
enable state it met (``make sram-power``, ``board-power-counted``). The
address and data pins' energy, under 0.3% of the total, is left out.

The board's supplies with the SRAMs counted are listed below, for release
1.4 (netlist of release 1.2, layout of release 1.4) with
``CTRL.OUT_CLK_STOP`` clear and set. IOVDD is as in section 10.1.

========= ===== ======== ========= ========= =========== =========== ==========
Workload  Bit   Corner   VDD (mW)  VDD (mA)  IOVDD (mW)  IOVDD (mA)  Total (mW)
========= ===== ======== ========= ========= =========== =========== ==========
Full      clear typical  14.728    12.27     17.409      5.28        32.136
x4        clear typical  4.899     4.08      17.385      5.27        22.283
Idle      clear typical  0.741     0.62      17.374      5.26        18.116
Stream    clear typical  29.573    24.64     41.864      12.69       71.437
Full      set   typical  14.723    12.27     0.085       0.03        14.808
x4        set   typical  4.894     4.08      0.035       0.01        4.929
Idle      set   typical  0.737     0.61      0.000       0.00        0.737
Stream    set   typical  29.610    24.67     41.466      12.57       71.075
Full      clear slow     12.135    11.24     14.054      4.68        26.189
x4        clear slow     4.030     3.73      14.035      4.68        18.065
Idle      clear slow     0.615     0.57      14.027      4.68        14.642
Stream    clear slow     24.500    22.69     33.799      11.27       58.299
Full      set   slow     12.132    11.23     0.069       0.02        12.201
x4        set   slow     4.027     3.73      0.029       0.01        4.056
Idle      set   slow     0.612     0.57      0.000       0.00        0.612
Stream    set   slow     24.530    22.71     33.478      11.16       58.008
========= ===== ======== ========= ========= =========== =========== ==========

The stream folds nothing, so every record writes its counts back and the
merger writes a cell entry, and it draws the most core current: 24.7 mA at
the typical corner, twice the full-load figure. The board's VDD must be
sized for it. The own IR script reads 0.260% on VDD and 0.193% on VSS at
its power and 0.324% and 0.241% at 1.25 times it (``make
metal-ir-stream``). The standard cells' idle and x4 ratios hold no SRAM
power and do not change.

The sign-off's power check reads the SRAMs as the analysis does. Release
1.4's sign-off configuration adds, per macro, the power that the counted
accesses give above the analysis's figure over the check's own run at the
typical corner: 0.653 mW to each counter memory and 0.001 mW to each list
memory (``make sram-power-signoff``). One figure serves the eight counter
memories, so memory 0 reads 0.19 mW high and memory 1 as much low, while
each lane's pair is right. Its drop at full load is then 0.143% on VDD and
0.080% on VSS (0.110% and 0.059% as analysed).

11. Two-lane derivative
=======================

The derivative ``zuera_two_lane`` is the chip with two lanes and six SRAM
macros on a smaller die (Zuera-RA specification, section 12). Its release
1.3 is built by ``make two-lane``. It has the 64 pads of section 1 in the
same order and on the same sides, the same supplies, link and SPI timing
and the register map of release 1.2 with ``CTRL.OUT_CLK_STOP``, so a board
laid out for the four-lane chip takes it unchanged. The figures in this
section come from the layout of release 1.3 (commit 45f24d4, run tl-r7).

11.1 Die and pads
-----------------

The die measures 1,763 by 2,327 um (4,102,501 um\ :sup:`2`), and the core
1,003.20 by 1,568.70 um from (379.68, 378.00) um. The pad cells are 80 um
wide, and each bond pad of 70 by 70 um stands centred in front of its pad
cell. The pad centres along each side are listed below in die coordinates,
in the order of section 1.

====== ===== =========================== =====================================
Side   Pads  Centres (um)                Pitch (um)
====== ===== =========================== =====================================
West   21    y = 360 to 1,964            80, and 81 on both sides of IOVDD
                                         and of IOVSS, which stand 1 um off
                                         their neighbours
North  13    x = 365 to 1,385            85
East   17    y = 378 to 1,946            98
South  13    x = 365 to 1,385            85
====== ===== =========================== =====================================

The west pads have their cells 140 um from the die's west edge, the east
pads 1,443 um, the south pads 140 um from the south edge and the north pads
2,007 um. The core supply enters through the same five pairs as on the
four-lane chip.

11.2 Ports and registers
------------------------

The ports and their timing are those of the four-lane chip. The registers
differ in the points listed below (Zuera-RA specification, sections 12.1,
12.6 and 12.8).

======================== ===================================== =====================================
Item                     Four lanes                            Two lanes
======================== ===================================== =====================================
``ID``                   0x5A52_0004                           0x5A52_0002
``LANE_EN``              bit *i* enables nibble *i*            bit *i* enables nibbles 2\ *i* and
                                                               2\ *i*\ +1, bits 3 and 2 read 0
                                                               whatever is written
``STATUS``               bits 11 to 8 show the active lanes    bits 9 and 8 for lanes 0 and 1, bits
                                                               11 and 10 read 0
``BIST_RESULT``          bits 0 to 15 for the eight counter    bits 0 to 7 for the four counter
                         memories' ports, 16 and 17 the lists  memories' ports, 8 to 15 read 0,
                                                               16 and 17 the lists
BIST run                 23,058 core cycles (165 us)           12,810 core cycles (91.5 us)
``GEOM`` reset value     0x0055_3F6C                           0x0046_2F5D, which maps all 16 banks
                                                               within the smaller count ranges
======================== ===================================== =====================================

A write of 0xF to ``LANE_EN`` enables both lanes, so host software written
for four lanes runs unchanged. It must read ``ID`` to know how many
nibbles a lane takes and how many counter memories ``BIST_RESULT`` names.
On the release layout's netlist each clean BIST run ended after 12,464 to
12,862 core cycles from the start command as the bench polls it.

11.3 Board power
----------------

The mean power and current of each supply are listed below for the three
workloads and a stream of back-to-back entries, with ``CTRL.OUT_CLK_STOP``
clear and set, at the typical corner (VDD 1.20 V, IOVDD 3.3 V, 25 C) and
the slow corner (1.08 V, 3.0 V, 125 C), with 10 pF on every output. VDD
holds the SRAMs' power from their abstract Liberty views, so the VDD
figures and the totals are estimates.

========= ===== ======== ========= ========= =========== =========== ==========
Workload  Bit   Corner   VDD (mW)  VDD (mA)  IOVDD (mW)  IOVDD (mA)  Total (mW)
========= ===== ======== ========= ========= =========== =========== ==========
Full      clear typical  9.899     8.25      17.408      5.28        27.307
x4        clear typical  3.125     2.60      17.384      5.27        20.509
Idle      clear typical  0.700     0.58      17.374      5.26        18.074
Stream    clear typical  15.096    12.58     41.805      12.67       56.900
Full      set   typical  9.896     8.25      0.085       0.03        9.982
x4        set   typical  3.122     2.60      0.035       0.01        3.158
Idle      set   typical  0.698     0.58      0.000       0.00        0.698
Stream    set   typical  15.120    12.60     41.355      12.53       56.475
Full      clear slow     8.058     7.46      14.054      4.68        22.112
x4        clear slow     2.523     2.34      14.035      4.68        16.558
Idle      clear slow     0.574     0.53      14.026      4.68        14.600
Stream    clear slow     12.367    11.45     33.741      11.25       46.108
Full      set   slow     8.057     7.46      0.069       0.02        8.126
x4        set   slow     2.522     2.34      0.029       0.01        2.551
Idle      set   slow     0.572     0.53      0.000       0.00        0.572
Stream    set   slow     12.386    11.47     33.378      11.13       45.763
========= ===== ======== ========= ========= =========== =========== ==========

BIST's list pass, its last 2,562 core cycles, was simulated on the same
netlist (the bench's BIST run, bit clear) and taken by the same method.
Its core supply draws 15.98 mW (13.3 mA) at the typical corner and
13.17 mW (12.2 mA) at the slow corner, 1.61 and 1.63 times full load's,
of which the two list memories take 12.98 and 10.75 mW (estimates). VDD
on the board is therefore sized for the list pass, as on the four-lane
chip (section 10.2). The static drop at 1.25 times that power is 0.143%
on VDD and 0.115% on VSS (Zuera-RA specification, section 12.13).

11.4 Clocks and views
---------------------

The insertion delays from each clock pad at the slow corner are listed
below.

================ ====== ===================== ========================
Clock            Mode   Insertion (ns)        Limit
================ ====== ===================== ========================
``core_clk``     func   1.257 to 2.118        3.5 ns at the latest pin
``core_clk``     shift  1.257 to 2.635        3.5 ns at the latest pin
``lnk_in_clk``   func   1.993 to 2.427        none
``spi_sclk``     func   1.238 to 1.379        none
================ ====== ===================== ========================

``make two-lane`` writes the level's hand-off views into
``build/zuera_two_lane/views`` and checks them as section 9 describes. On
the release layout every Liberty view agreed with flat timing within
12.1 ps over 122 arcs, each SDC view with its constraint file within 1 ps
(func: setup +1.020 ns, hold +0.183 ns at the slow corner), the LEF's 50
pins with the DEF's and every shape under an obstruction, and the netlist
proved equivalent to the RTL. The Liberty views' port slacks are +1.020 /
+0.183 ns (slow), +3.141 / +0.135 ns (typical) and +3.591 / +0.048 ns
(fast), setup and hold, in the functional mode.

12. 160 MHz speed grade
=======================

The speed grade ``zuera_160`` is the four-lane chip with ``core_clk`` at up
to 160 MHz (Zuera-RA specification, section 14). Its release 1.5 is built
by ``make grade-160`` and signed off by ``make signoff-160``. It keeps
release 1.4's die, pad ring, pin order, supplies, link and SPI timing and
register map, so it takes the same package and the same test-site board.
The figures in this section come from the release layout (run g160-r4),
rebuilt from a clean checkout.

12.1 Board
----------

The board needs no change beyond the core clock source, which runs at up
to 160 MHz (6.25 ns). Its jitter and duty-cycle error must stay within the
0.21 ns of setup uncertainty that the chip is timed with, as at 140 MHz,
and its transition at the pad within 0.5 ns. ``lnk_in_clk`` stays at up to
100 MHz and ``spi_sclk`` at up to 20 MHz. At one record every four link
cycles a record arrives every 6.4 core cycles, a lane's list latency of ten
core cycles is 62.5 ns, and BIST takes about 144 us.

12.2 Supplies
-------------

The mean power and current of each supply are listed below for the three
workloads and a stream of back-to-back entries, with ``CTRL.OUT_CLK_STOP``
clear and set, at the typical corner (VDD 1.20 V, IOVDD 3.3 V, 25 C) and
the slow corner (1.08 V, 3.0 V, 125 C), with 10 pF on every output. VDD
counts the SRAMs access by access at their Liberty energies (section 10.3);
they rest on the SRAMs' abstract views, so the VDD figures and the totals
are estimates.

========= ===== ======== ========= ========= =========== =========== ==========
Workload  Bit   Corner   VDD (mW)  VDD (mA)  IOVDD (mW)  IOVDD (mA)  Total (mW)
========= ===== ======== ========= ========= =========== =========== ==========
Full      clear typical  15.267    12.72     17.441      5.29        32.708
x4        clear typical  5.244     4.37      17.417      5.28        22.660
Idle      clear typical  0.955     0.80      17.406      5.27        18.361
Stream    clear typical  30.069    25.06     41.895      12.70       71.964
Full      set   typical  15.247    12.71     0.085       0.03        15.332
x4        set   typical  5.223     4.35      0.035       0.01        5.259
Idle      set   typical  0.934     0.78      0.000       0.00        0.934
Stream    set   typical  30.083    25.07     41.523      12.58       71.606
Full      clear slow     12.560    11.63     14.059      4.69        26.619
x4        clear slow     4.304     3.99      14.040      4.68        18.344
Idle      clear slow     0.785     0.73      14.032      4.68        14.816
Stream    clear slow     24.889    23.05     33.804      11.27       58.694
Full      set   slow     12.544    11.61     0.069       0.02        12.613
x4        set   slow     4.288     3.97      0.029       0.01        4.317
Idle      set   slow     0.769     0.71      0.000       0.00        0.769
Stream    set   slow     24.901    23.06     33.504      11.17       58.405
========= ===== ======== ========= ========= =========== =========== ==========

Against release 1.4 the core supply grows by the clock trees' share, about
0.5 mW at full load, and the idle supply with the bit set rises from 0.737
to 0.934 mW, within the 1.0 mW target. BIST's list pass draws 21.57 mW of
core power (18.0 mA) at the typical corner and 18.07 mW (16.7 mA) at the
slow corner; the entry stream remains the largest core load, so VDD on the
board is sized for it, about 25 mA at the typical corner.

12.3 Clocks and views
---------------------

The insertion delays from each clock pad at the slow corner are listed
below.

================ ====== ===================== ========================
Clock            Mode   Insertion (ns)        Limit
================ ====== ===================== ========================
``core_clk``     func   1.637 to 2.660        3.5 ns at the latest pin
``core_clk``     shift  1.637 to 3.132        3.5 ns at the latest pin
``lnk_in_clk``   func   2.135 to 2.649        none
``spi_sclk``     func   0.927 to 1.037        none
================ ====== ===================== ========================

``make grade-160`` writes the level's hand-off views into
``build/zuera_160/views`` and checks them as section 9 describes. On the
release layout every Liberty view agreed with flat timing within 12.1 ps
over 122 arcs, each SDC view with its constraint file within 1 ps (func:
setup +0.171 ns, hold +0.267 ns at the slow corner), the LEF's 50 pins
with the DEF's and every shape under an obstruction, and the netlist was
proved equivalent to the RTL. The output link's ports keep at least
+2.109 ns of setup at the slow corner.

13. Release 1.6 of the 160 MHz grade
====================================

Release 1.6 is a new layout of the 160 MHz grade with less power in x4 and
idle (Zuera-RA specification, section 15). It is built by ``make
grade-160-power`` and signed off by ``make signoff-160-power``, and keeps
release 1.5's die, pad ring, pin order, netlist, register map and timing at
the ports, so it takes the same package and board and section 12.1 holds
unchanged. The figures in this section come from the release layout (run
pr160-r7).

13.1 Supplies
-------------

The mean power and current of each supply are listed below as in section
12.2, with the SRAMs counted access by access. The VDD figures rest on the
SRAMs' abstract views and are estimates.

========= ===== ======== ========= ========= =========== =========== ==========
Workload  Bit   Corner   VDD (mW)  VDD (mA)  IOVDD (mW)  IOVDD (mA)  Total (mW)
========= ===== ======== ========= ========= =========== =========== ==========
Full      clear typical  14.933    12.44     17.407      5.27        32.340
x4        clear typical  4.928     4.11      17.383      5.27        22.311
Idle      clear typical  0.639     0.53      17.373      5.26        18.012
Stream    clear typical  29.612    24.68     41.869      12.69       71.481
Full      set   typical  14.937    12.45     0.085       0.03        15.022
x4        set   typical  4.932     4.11      0.035       0.01        4.968
Idle      set   typical  0.643     0.54      0.000       0.00        0.643
Stream    set   typical  29.642    24.70     41.497      12.57       71.139
Full      clear slow     12.294    11.38     14.054      4.68        26.348
x4        clear slow     4.053     3.75      14.035      4.68        18.088
Idle      clear slow     0.534     0.49      14.026      4.68        14.560
Stream    clear slow     24.527    22.71     33.798      11.27       58.324
Full      set   slow     12.297    11.39     0.069       0.02        12.366
x4        set   slow     4.056     3.76      0.029       0.01        4.085
Idle      set   slow     0.537     0.50      0.000       0.00        0.537
Stream    set   slow     24.550    22.73     33.497      11.17       58.047
========= ===== ======== ========= ========= =========== =========== ==========

Against release 1.5 the core supply falls by about 0.3 mW in every
workload at the typical corner, and the idle supply with the bit set from
0.934 to 0.643 mW. The IOVDD figures are release 1.5's. BIST's list pass
draws 21.33 mW of core power at the typical corner and 17.89 mW at the slow
corner, 1.43 and 1.45 times full load; the entry stream stays the largest
core load, about 25 mA at the typical corner.

13.2 Clocks
-----------

The insertion delays from each clock pad at the slow corner are listed
below.

================ ====== ===================== ========================
Clock            Mode   Insertion (ns)        Limit
================ ====== ===================== ========================
``core_clk``     func   1.388 to 2.813        3.5 ns at the latest pin
``core_clk``     shift  1.388 to 2.957        3.5 ns at the latest pin
``lnk_in_clk``   func   1.029 to 2.552        none
================ ====== ===================== ========================

The earliest pins are the free-running synchronizers, which release 1.6
clocks ahead of the gated trees (specification, section 15.3, P8), at
1.39 to 1.59 ns; the gated trees' registers span 1.58 to 2.81 ns (release
1.5: 1.66 to 2.70 ns).

The forwarded ``lnk_out_clk`` now leaves its gate beside the output pads,
so it reaches its pad through 0.5 mm of wire instead of 1.8 mm; the output
link's setup at the slow corner stays above +1.9 ns and its hold at the
fast corner at +0.115 ns. The hand-off views are written into
``build/zuera_160_power/views`` and checked as section 9 describes.

14. Release 1.7 of the derivative
=================================

Release 1.7 is a new layout of the two-lane derivative with margin on
hold, antennas and x4 power (Zuera-RA specification, section 16). It is
built by ``make two-lane-power`` and signed off by ``make
signoff-two-lane-power``, and keeps release 1.3's die, pad ring, pin order,
netlist, register map and timing at the ports, so it takes the same package
and board, and section 11 holds unchanged but for the figures below, which
come from the release layout (run tl17-r4).

14.1 Supplies
-------------

The mean power and current of each supply are listed below as in section
11.3, with the SRAMs counted access by access (section 10.3). The VDD
figures rest on the SRAMs' abstract views and are estimates.

========= ===== ======== ========= ========= =========== =========== ==========
Workload  Bit   Corner   VDD (mW)  VDD (mA)  IOVDD (mW)  IOVDD (mA)  Total (mW)
========= ===== ======== ========= ========= =========== =========== ==========
Full      clear typical  14.549    12.12     17.406      5.27        31.955
x4        clear typical  4.744     3.95      17.382      5.27        22.126
Idle      clear typical  0.563     0.47      17.372      5.26        17.935
Stream    clear typical  27.833    23.19     41.806      12.67       69.639
Full      set   typical  14.546    12.12     0.085       0.03        14.631
x4        set   typical  4.741     3.95      0.035       0.01        4.776
Idle      set   typical  0.560     0.47      0.000       0.00        0.560
Stream    set   typical  27.865    23.22     41.356      12.53       69.221
Full      clear slow     11.995    11.11     14.054      4.68        26.049
x4        clear slow     3.898     3.61      14.035      4.68        17.933
Idle      clear slow     0.464     0.43      14.026      4.68        14.491
Stream    clear slow     23.097    21.39     33.739      11.25       56.836
Full      set   slow     11.993    11.11     0.069       0.02        12.062
x4        set   slow     3.896     3.61      0.029       0.01        3.925
Idle      set   slow     0.462     0.43      0.000       0.00        0.462
Stream    set   slow     23.122    21.41     33.376      11.13       56.498
========= ===== ======== ========= ========= =========== =========== ==========

Against release 1.3 on the same basis the core supply falls by about 0.09
mW in full load, 0.13 mW in x4 and 0.14 mW at idle at the typical corner,
and the idle supply with the bit set from 0.698 to 0.560 mW. BIST's list
pass draws 18.61 mW of core power at the typical corner and 15.59 mW at the
slow corner, 1.28 and 1.30 times full load (release 1.3: 18.80 and 15.75
mW), and the entry stream stays the largest core load, about 23 mA at the
typical corner. The static drops on this basis are listed in the
specification, section 16.6.

14.2 Clocks
-----------

The insertion delays from each clock pad at the slow corner are listed
below.

================ ====== ===================== ========================
Clock            Mode   Insertion (ns)        Limit
================ ====== ===================== ========================
``core_clk``     func   1.291 to 2.412        3.5 ns at the latest pin
``core_clk``     shift  1.291 to 2.504        3.5 ns at the latest pin
``lnk_in_clk``   func   1.257 to 2.310        none
``spi_sclk``     func   1.145 to 1.279        none
================ ====== ===================== ========================

The earliest pins are the free-running synchronizers, which release 1.7
clocks ahead of the gated trees (specification, section 15.3, P8). The
output link's setup at the slow corner stays above +1.9 ns and its hold at
the fast corner at +0.128 ns (release 1.3: +0.118 ns). The hand-off views
are written into ``build/zuera_two_lane_power/views`` and checked as
section 9 describes.

15. Release 1.8
===============

Release 1.8 builds the four-lane chip, the 160 MHz grade and the two-lane
derivative anew from one mended RTL (Zuera-RA specification, section 17).
Each keeps its die, pad ring, pin order, register map and timing at the
ports, so it takes the same package and board. Three behaviours that a
board's host sees differ from earlier releases: an SPI request made while
``core_clk`` is stopped waits, and later ones are dropped (section 3);
``STATUS.BIST_BUSY`` is 1 from the take of ``CMD.BIST_START``, also while
the command waits behind a clear (Zuera-RA interface, section 8.8); and a
soft reset written while ``lnk_in_clk`` is stopped takes effect in the link
domain once the clock runs (interface, section 8.12).

The mean core supply at the typical corner is listed below for each level
with ``CTRL.OUT_CLK_STOP`` set, the SRAMs counted access by access as in
section 10.3. The figures rest on the SRAMs' abstract views and are
estimates, and come from the release layouts' own board power runs.

=========== ========= ======== ======== ======== ========
Level       Workload  VDD (mW) VDD (mA) IOVDD    Total
                                        (mW)     (mW)
=========== ========= ======== ======== ======== ========
Four-lane   Full      14.710   12.26    0.085    14.796
Four-lane   x4        4.922    4.10     0.035    4.958
Four-lane   Idle      0.848    0.71     0.000    0.848
Four-lane   Stream    29.530   24.61    41.496   71.026
Grade       Full      14.910   12.42    0.085    14.995
Grade       x4        4.926    4.10     0.035    4.961
Grade       Idle      0.675    0.56     0.000    0.675
Grade       Stream    29.646   24.71    41.493   71.139
Two-lane    Full      14.409   12.01    0.085    14.495
Two-lane    x4        4.779    3.98     0.035    4.815
Two-lane    Idle      0.643    0.54     0.000    0.643
Two-lane    Stream    27.726   23.11    41.350   69.076
=========== ========= ======== ======== ======== ========

The entry stream stays the largest core load at every level, about 25 mA
at the typical corner.

