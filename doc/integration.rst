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
   ``core_clk`` and ``lnk_in_clk`` must both run. The testbench holds
   ``rst_n`` low for 12 ``lnk_in_clk`` cycles, and no shorter pulse is
   verified. During reset ``lnk_out_clk`` runs and ``lnk_out_valid``,
   ``lnk_out_sop``, ``scan_out`` and ``spi_miso`` are low.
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

A read over SPI is answered by the core within a few ``core_clk`` cycles. If
``core_clk`` is stopped, the read returns 0.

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

BIST runs at speed in functional mode. Because it empties the lists, the
host runs it with the records held back and after the last marker entry has
been received. The host writes ``CMD.BIST_START`` and polls ``STATUS`` until
``BIST_DONE`` is 1, which takes about 165 us at 140 MHz. ``BIST_RESULT`` then
holds one fail bit per memory port, and 0 is a pass (Zuera-RA interface,
section 5.2). The enabled lanes are cleared after BIST, so the host waits for
``STATUS.CORE_READY`` before the next record. The result is kept until the
next ``CMD.BIST_START`` or core reset.

7. Test mode and scan
=====================

In functional use ``test_mode`` and ``scan_en`` are held low. With
``test_mode`` high the link and SPI clocks are replaced by ``core_clk``, and
every reset synchronizer is bypassed, so ``rst_n`` drives the reset of every
register directly and is held high while patterns are shifted. Patterns are
shifted with ``scan_en`` high at up to 25 MHz on ``core_clk``, with the scan
ports timed as in the Zuera-RA interface, section 7. Chain *i* runs from
``scan_in[i]`` to ``scan_out[i]``, and the four chains hold every register of
every domain, in lengths equal within one register. Only shift is timed by
the sign-off, and capture cycles with ``scan_en`` low are not.

8. Monitor keep-out
===================

The north-east corner of the core is kept free for the monitor. The
keep-out is a square of a quarter of the core width. In the first placement
it measures 321.12 um and spans x = 1,344.48 um to 1,665.60 um and
y = 2,064.06 um to 2,385.18 um from the die's south-west corner. It holds no
cell, no macro and no shape of Zuera-RA on Metal1 to Metal5. Only the
TopMetal1 and TopMetal2 straps of the power grid cross it, at a pitch of
50 um, and anything placed there shares those layers with them. The square
grows and moves with the core (Zuera-RA specification, section 9.4).
