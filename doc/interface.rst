.. ===========================================================================
.. interface.rst  Zuera-RA ports, link formats, registers and SPI
.. ===========================================================================

==================
Zuera-RA interface
==================

1. Ports
========

The ports of ``zuera`` are listed below. Every signal passes through a pad.
The order of the pads along each side is given in the Zuera-RA integration
notes, section 1.

================== ===== ====== ======= ==============================================
Port               Dir   Width  Side    Use
================== ===== ====== ======= ==============================================
``lnk_in_clk``     in    1      west    forwarded input link clock
``lnk_in_valid``   in    1      west    beat valid
``lnk_in_sop``     in    1      west    first beat of a record
``lnk_in_data``    in    16     west    beat data
``lnk_out_clk``    out   1      east    forwarded output link clock
``lnk_out_valid``  out   1      east    beat valid
``lnk_out_sop``    out   1      east    first beat of an entry
``lnk_out_data``   out   8      east    beat data
``core_clk``       in    1      north   core clock
``scan_in``        in    4      north   scan chain inputs
``scan_out``       out   4      north   scan chain outputs, low outside test mode
``spi_sclk``       in    1      south   SPI clock, mode 0
``spi_cs_n``       in    1      south   SPI chip select, active low
``spi_mosi``       in    1      south   SPI data in
``spi_miso``       out   1      south   SPI data out
``rst_n``          in    1      south   chip reset, active low
``test_mode``      in    1      south   test mode
``scan_en``        in    1      south   scan enable
================== ===== ====== ======= ==============================================

Every output is driven at all times. None of them is ever put into a
high-impedance state.

2. Input link
=============

2.1 Records
-----------

A record is 64 bits, sent as four beats on consecutive ``lnk_in_clk`` cycles
with ``lnk_in_valid`` high. ``lnk_in_sop`` marks the first beat. Beat *k*
carries record bits [16\ *k*\ +15 : 16\ *k*], so the header comes first.
Beats are sampled on the rising edge of ``lnk_in_clk``. At most one record
arrives every four link cycles, which is the rate of back-to-back records.

The fields of a record are listed below.

=========== ========== =====================================================
Bits        Field      Meaning
=========== ========== =====================================================
[3:0]       opcode     1 = fail record, 2 = step marker, others are illegal
[7:4]       bank       bank address
[15:8]      reserved   ignored
[33:16]     row        physical row address
[43:34]     column     column address
[47:44]     reserved   ignored
[63:48]     mask       DQ fail mask, bit *d* for DQ *d*; the step tag in a marker
=========== ========== =====================================================

A step marker carries only its opcode and its tag. Its bank, row and column
fields are ignored.

2.2 Framing
-----------

The receiver keeps a beat index from 0 to 3. ``lnk_in_sop`` and
``lnk_in_data`` are ignored in a cycle with ``lnk_in_valid`` low. The rules
are as follows.

* A beat with ``lnk_in_sop`` high starts a record at index 0. If a record was
  open, it is discarded and counted as malformed.
* A beat with ``lnk_in_sop`` low at index 0 is discarded and counted as
  malformed, one count per beat.
* A cycle with ``lnk_in_valid`` low while a record is open discards the record
  and counts it as malformed.
* A complete record with an illegal opcode is discarded and counted as
  malformed.
* A complete legal record is written into the record FIFO. If the FIFO is
  in reset, as it is during a core reset, the record is discarded and
  counted in ``LINK_RESET_DROPS``. If the FIFO is full, it is discarded and counted in
  ``LINK_OVERFLOW``.

Malformed beats and records count in ``LINK_MALFORMED``, at most one count
per link cycle. The record FIFO holds 8 records. At the closest spacing of 4
link cycles a record arrives every 5.6 core cycles on average at 140 MHz,
and every 6.4 on the 160 MHz grade, and the core takes one every 4 core
cycles, so the FIFO never fills in operation.

3. Output link
==============

3.1 Beats
---------

Each list entry is 64 bits, sent as eight beats on consecutive
``lnk_out_clk`` cycles, least significant byte first, with ``lnk_out_sop``
on the first beat and ``lnk_out_valid`` high on all eight. Entries may follow
one another with no gap. The link carries one entry per 80 ns, which is half
the record rate. Data changes on the rising edge of ``lnk_out_clk`` and is
sampled by the receiver on the next rising edge. ``lnk_out_data`` is to be
ignored while ``lnk_out_valid`` is low.

``lnk_out_clk`` is ``lnk_in_clk`` forwarded through the chip (Zuera-RA
specification, section 2.1). ``lnk_out_valid`` and ``lnk_out_sop`` are low
while the link domain is in reset.

With ``CTRL.OUT_CLK_STOP`` set, ``lnk_out_clk`` stops low while no entry is
sent. The receiver then sees these edges:

* two rising edges with ``lnk_out_valid`` low ahead of the edge that
  captures the first beat of an entry that starts after a stop;
* the eight edges that capture the beats, with no edge missing between
  them and between back-to-back entries;
* at least four rising edges after the edge that captures the last beat,
  before the clock stops.

No high or low phase at the pad is shorter than half the link period. An
entry that starts after a stop leaves two link cycles later than with the
bit clear. The rules for changes of the bit, resets, BIST and test mode are
given in the Zuera-RA specification, section 11.2. The bit suits a receiver
that captures on the rising edges of ``lnk_out_clk`` alone and needs at most
four edges after the last beat. With the bit clear, which is its reset
value, the link behaves exactly as in release 1.1, except that the first
pulse of ``lnk_out_clk`` after power-up may be missing (Zuera-RA
specification, section 11.3). ``CTRL`` is written whole, so a soft reset
written without bit 2 clears it.

An entry that is cut off by a reset (section 6) arrives with fewer than
eight valid beats. The receiver discards it and starts again at the next
beat with ``lnk_out_sop`` high.

3.2 Entries
-----------

Bits [63:62] give the kind of an entry. Reserved bits are 0. The three kinds
are listed below.

Unit entry (kind 1), one structure set folded by one nibble record:

=========== =================================================================
Bits        Field
=========== =================================================================
[63:62]     2'b01
[61:60]     nibble (the DQ nibble, 0 to 3, whatever ``LANES`` is)
[59]        stripe folded
[58]        CSL folded
[57]        SWD folded
[56:47]     SWD index
[46:37]     CSL index
[36:30]     stripe index
[29:26]     bank
[25:0]      reserved
=========== =================================================================

The three indices are those of the nibble record, whichever structures folded.

Cell entry (kind 2), the residual fails of one record:

=========== =================================================================
Bits        Field
=========== =================================================================
[63:62]     2'b10
[61:58]     bank
[57:40]     row
[39:30]     column
[29:16]     reserved
[15:0]      residual mask, DQ bit *d* at bit *d*
=========== =================================================================

Marker entry (kind 3), sent after every entry of its step:

=========== =================================================================
Bits        Field
=========== =================================================================
[63:62]     2'b11
[61:56]     reserved
[55:48]     markers skipped since the previous marker entry (saturates at 255)
[47:32]     cell entries lost in this step (saturates at 65,535)
[31:16]     unit entries lost in this step (always 0, kept for the format)
[15:0]      step tag, from the marker record's mask field
=========== =================================================================

The order of entries on the link is given in the Zuera-RA specification,
section 3.8.

4. SPI
======

4.1 Frame
---------

The slave works in mode 0 (``spi_sclk`` idles low, the host drives
``spi_mosi`` on the falling edge and samples ``spi_miso`` on the rising
edge). One frame carries one register access of 48 bits, numbered from 0 in
order of transfer.

========= ==================================================================
Bits      Contents
========= ==================================================================
0         1 for a write, 0 for a read
1 to 7    register address, most significant bit first
8 to 15   turnaround; ``spi_mosi`` is ignored and ``spi_miso`` is 0
16 to 47  data, most significant bit first (``spi_mosi`` for a write,
          ``spi_miso`` for a read)
========= ==================================================================

A read is requested when bit 7 is sampled, and a write when bit 47 is
sampled. A frame that ends before bit 47 writes nothing, and bits after 47
are ignored. ``spi_miso`` is 0 outside the data bits of a read, and also
while ``spi_cs_n`` is high.

4.2 Timing
----------

The frame logic is held in reset while ``spi_cs_n`` is high and leaves it at
the falling edge of ``spi_cs_n``. That edge comes at least half a
``spi_sclk`` period before the first rising edge of ``spi_sclk``.

The slave changes ``spi_miso`` just after each rising edge of ``spi_sclk``
and holds it for a full period, because the output pad alone takes about
4 ns at 10 pF. Data bit 31 appears after the rising edge that samples bit 15
and is sampled by the host at the edge of bit 16.

A request crosses into the core as a toggle with its address and data held
in registers that only ``rst_n`` resets, so raising ``spi_cs_n`` right after
bit 47 cannot disturb a write. The slave launches a request (at bit 7 for a
read, at bit 47 for a write) only when the previous request has been
answered. The core takes the request about three core cycles after the edge
that launched it and answers with a toggle, which the slave synchronizes on
``spi_sclk`` before it loads the read data at bit 15. A read of a link
counter (0x10 to 0x13) is answered once a fresh copy of the link counters
has come back from the link domain, 6 to 11 core cycles after the core takes
the request at 140 MHz with ``lnk_in_clk`` at 100 MHz. If no copy has come
back within 24 core cycles, as when ``lnk_in_clk`` is stopped, the core
answers with the last copy taken (section 5.3). Both answers reach the slave
before bit 15 with ``spi_sclk`` at up to 20 MHz and ``core_clk`` at 100 MHz
or more. A read returns data only if its own frame launched the request and
the answer came back by bit 15. Otherwise it returns 0.

While ``core_clk`` is stopped, the first request waits and is carried out
when the clock runs again. Every later request is dropped until that one has
been answered, so a read returns 0 and a write is lost.

Frames must be at least 8 ``spi_sclk`` periods apart, with ``spi_cs_n`` high
for at least one period between them. A request is answered within 28 core
cycles of the edge that launched it, and within 4 unless it reads a link
counter. At this spacing the answer is therefore back before the next frame
launches its request, and no request is dropped, while ``core_clk`` runs at
45 MHz or more (7 MHz or more if no link counter is read). Below that, a
frame that follows a link counter read whose frame ended after bit 7 can be
dropped.

5. Registers
============

5.1 Map
-------

Registers are 32 bits wide and addressed by a 7-bit word address. Reads of
``CMD`` and of an unlisted address return 0, and writes to an unlisted
address or to a read-only register are ignored. No read has a side effect.
In the tables below, the core reset is ``rst_n`` or ``CTRL.CORE_RST`` and
the link reset is ``rst_n`` or ``CTRL.LINK_RST``.

The registers are listed below.

========= ===================== ===== ============= ===========================================
Address   Name                  Type  Reset by      Side effect of a write
========= ===================== ===== ============= ===========================================
0x00      ``ID``                RO    --            none
0x01      ``CTRL``              RW    ``rst_n``     asserts or releases the soft resets
0x02      ``LANE_EN``           RW    ``rst_n``     a bit that turns from 0 to 1 starts a clear
                                                    of its lane
0x03      ``CMD``               WO    --            a 1 starts a clear or BIST
0x04      ``STATUS``            RO    see 5.2       none
0x05      ``BIST_RESULT``       RO    core reset    none
0x06      ``THRESH``            RW    ``rst_n``     none
0x07      ``GEOM``              RW    ``rst_n``     none
0x08      ``RECORDS``           RO    core reset    none
0x09      ``MARKERS``           RO    core reset    none
0x0A      ``CLEAR_DROPS``       RO    core reset    none
0x0B      ``LOST_CELLS``        RO    core reset    none
0x0C      ``SKIPPED_MARKERS``   RO    core reset    none
0x0D      ``UNIT_ENTRIES``      RO    core reset    none
0x0E      ``CELL_ENTRIES``      RO    core reset    none
0x0F      ``UNMAPPED``          RO    core reset    none
0x10      ``LINK_MALFORMED``    RO    link reset    none
0x11      ``LINK_RESET_DROPS``  RO    link reset    none
0x12      ``LINK_OVERFLOW``     RO    link reset    none
0x13      ``ENTRIES_SENT``      RO    link reset    none
========= ===================== ===== ============= ===========================================

5.2 Fields
----------

The fields of the control and status registers are listed below. Bits not
listed read 0.

=============== ======== ================= ============= ===================================================
Register        Bits     Field             Reset         Meaning
=============== ======== ================= ============= ===================================================
``ID``          [31:16]  chip code         0x5A52
``ID``          [7:0]    ``LANES``         4 or 2        number of lanes built
``CTRL``        [0]      CORE_RST          0             1 holds the core in reset (section 6)
``CTRL``        [1]      LINK_RST          0             1 holds the link domain in reset (section 6)
``CTRL``        [2]      OUT_CLK_STOP      0             1 stops ``lnk_out_clk`` while no entry is sent
                                                         (section 3.1); reads 0 on release 1.1
``LANE_EN``     [3:0]    lane enables      0             bit *i* enables lane *i*; bits from ``LANES`` up
                                                         read 0
``CMD``         [0]      CLEAR             --            1 clears the counter memories of the enabled lanes
``CMD``         [1]      BIST_START        --            1 starts memory BIST
``STATUS``      [0]      CORE_READY        0             core out of reset, no clear, no BIST
``STATUS``      [1]      CLEARING          0             a clear is running, or requested while no BIST
                                                         is requested or running
``STATUS``      [2]      BIST_BUSY         0             BIST is requested or running
``STATUS``      [3]      BIST_DONE         0             BIST has ended; cleared by BIST_START
``STATUS``      [4]      BIST_FAIL         0             any bit of ``BIST_RESULT``
``STATUS``      [5]      LINK_READY        0             link domain out of reset
``STATUS``      [11:8]   active lanes      0             lane *i* enabled and cleared since its bit was set;
                                                         bits from ``LANES`` up read 0
``BIST_RESULT`` [4i]     lane *i*, memory  0             fail on port A of counter memory 0
                         0 port A
``BIST_RESULT`` [4i+1]   lane *i*, memory  0             fail on port B of counter memory 0
                         0 port B
``BIST_RESULT`` [4i+2]   lane *i*, memory  0             fail on port A of counter memory 1
                         1 port A
``BIST_RESULT`` [4i+3]   lane *i*, memory  0             fail on port B of counter memory 1
                         1 port B
``BIST_RESULT`` [16]     unit list         0             fail in the unit list memory
``BIST_RESULT`` [17]     cell list         0             fail in the cell list memory
``THRESH``      [7:0]    T_swd             8             SWD threshold
``THRESH``      [15:8]   T_csl             8             CSL threshold
``THRESH``      [23:16]  T_adj             4             stripe threshold for each side
``GEOM``        [3:0]    SWD_ROW_SHIFT     12 or 13
``GEOM``        [7:4]    SWD_BANK_POS      6 or 5
``GEOM``        [11:8]   MAT_SHIFT         15
``GEOM``        [15:12]  STRIPE_BANK_POS   3 or 2
``GEOM``        [19:16]  CSL_COL_SHIFT     5 or 6
``GEOM``        [23:20]  CSL_BANK_POS      5 or 4
=============== ======== ================= ============= ===================================================

``ID`` reads 0x5A52_0004, ``THRESH`` resets to 0x0004_0808 and ``GEOM`` to
0x0055_3F6C. A threshold written as 0 acts as 1 and one written as 255 acts
as 254, and both read back as written. The thresholds are used as in the
Zuera-RA specification, section 3.4, and the ``GEOM`` fields as in section
3.2. ``STATUS`` bits 0 to 4 and 8 to 11 are reset by the core reset, and bit
5 follows the link reset. A ``CMD`` write with both bits set runs BIST and
then the clear that follows it.

On the two-lane product (Zuera-RA specification, section 12) ``ID`` reads
0x5A52_0002, and ``LANE_EN`` bits 3 and 2, ``STATUS`` bits 11 and 10 and
``BIST_RESULT`` bits 8 to 15 read 0. A nibble record there is unmapped
when its SWD index is 512 or more, its CSL index 384 or more or its stripe
index 64 or more, against 1,024, 768 and 128 at four lanes. ``GEOM`` there
resets to 0x0046_2F5D, the second reset value of each field in the table,
which maps all 16 banks within those limits.

5.3 Status counters
-------------------

The status counters are listed below. Every counter is read-only and resets
to 0. Core counters count in the core domain. Link counters count in the
link domain, and the core keeps its own copy of all four, which every read
of 0x10 to 0x13 returns. A read of a link counter has the link domain take a
fresh copy (section 4.2) on the third rising edge of ``lnk_in_clk`` after
the core takes the request, or the fourth if a synchronizer resolves late.
The copy holds the events counted before that edge, 20 to 40 ns after the
take at 100 MHz, and is loaded into the core whole once its answer has been
synchronized. A read whose copy has not come back within 24 core cycles
returns the last copy taken, whole. A copy still on its way when the next
read comes serves that read, which asks for no new copy. While
``STATUS.LINK_READY`` is 0 every link counter reads 0.

===================== ====== ========== ==================================================
Name                  Width  At the top Counts
===================== ====== ========== ==================================================
``RECORDS``           32     wraps      fail records taken outside a clear or BIST
``MARKERS``           16     wraps      step markers taken outside a clear or BIST
``CLEAR_DROPS``       16     saturates  records and markers discarded in a clear or BIST
``LOST_CELLS``        16     saturates  cell entries lost to a full cell list
``SKIPPED_MARKERS``   16     saturates  markers not written for a full barrier queue
``UNIT_ENTRIES``      16     wraps      unit entries written into the unit list
``CELL_ENTRIES``      16     wraps      cell entries written into the cell list
``UNMAPPED``          16     saturates  unmapped nibble records, up to four a cycle
``LINK_MALFORMED``    16     wraps      malformed beats and records
``LINK_RESET_DROPS``  16     wraps      records discarded while the record FIFO was in reset
``LINK_OVERFLOW``     16     wraps      records discarded for a full record FIFO
``ENTRIES_SENT``      16     wraps      entries whose last beat has been sent
===================== ====== ========== ==================================================

A fail record with no nibble to process still counts in ``RECORDS``. A
record discarded during a clear or BIST counts in ``CLEAR_DROPS`` alone. A
skipped marker counts in ``MARKERS`` and in ``SKIPPED_MARKERS``.

5.4 Access
----------

A write takes effect when the core takes the request. A record already past
the mapper keeps the ``THRESH`` and ``GEOM`` values it was mapped and
decided with. At two lanes each nibble record keeps the values in force
when it is mapped, so a write can reach the odd nibble records of a record
and not its even ones. A read returns the whole register as it stands in
the core cycle in which the core takes the request, except a link counter,
which is read from the copy described in section 5.3.

6. Resets
=========

The table below states what each reset alone does to the ports and
registers. The reset scheme is described in the Zuera-RA specification,
section 2.2.

+-----------------------+------------------------------------------------------------------+
| Reset                 | Effect                                                           |
+=======================+==================================================================+
| ``rst_n`` low         | Everything is reset, configuration included. ``LANE_EN`` is 0,   |
|                       | so no lane is cleared or used until the host enables one.        |
+-----------------------+------------------------------------------------------------------+
| ``CTRL.CORE_RST``     | The core datapath, both list memories' pointers, the marker      |
|                       | queues, the core status counters, ``BIST_RESULT``,               |
|                       | ``STATUS.BIST_DONE`` and both crossing FIFOs are reset, the      |
|                       | FIFOs' link sides first (section 8.12). Configuration is kept,   |
|                       | and a ``CMD`` write has no effect. While the bit is set the link |
|                       | receiver discards every record and counts it in                  |
|                       | ``LINK_RESET_DROPS``, and the entry FIFO is held empty. An entry |
|                       | taken by the transmitter before the entry FIFO's link side       |
|                       | enters reset is sent to its last beat. When the bit is released, |
|                       | the counter memories of the enabled lanes are cleared.           |
+-----------------------+------------------------------------------------------------------+
| ``CTRL.LINK_RST``     | The link receiver and transmitter, the link status counters and  |
|                       | both crossing FIFOs are reset. A beat or entry in progress is    |
|                       | cut off, and entries waiting in the entry FIFO are lost. The     |
|                       | core sees an empty record FIFO, and the streamer holds its       |
|                       | entries in the lists until the entry FIFO accepts again. The     |
|                       | link counters read 0 (section 5.3).                              |
+-----------------------+------------------------------------------------------------------+
| ``spi_cs_n`` high     | Only the SPI bit counter and shift registers are reset. A write  |
|                       | request already launched (after bit 47) is completed.            |
+-----------------------+------------------------------------------------------------------+

7. Timing at the pins
=====================

The port budgets below count from the clock at its pin. Output ports carry
10 pF, and inputs are timed with a 0.5 ns transition.

=================== =============== ================= =================
Ports               Clock           Input delay       Output delay
=================== =============== ================= =================
``lnk_in_*``        ``lnk_in_clk``  0.8 ns to 4.5 ns
``lnk_out_*``       ``lnk_out_clk``                   0 ns to 4.5 ns
``spi_*``           ``spi_sclk``    0 ns to 20 ns     0 ns to 20 ns
scan ports (shift)  ``core_clk``    0 ns to 10 ns     0 ns to 10 ns
=================== =============== ================= =================

``rst_n`` and ``spi_cs_n`` are asynchronous and have no budget.

8. Contention and ordering
==========================

This section gives the outcome wherever two requests can meet on one
address or resource. Where the order is free, it says so.

8.1 Back-to-back hits on one counter word
-----------------------------------------

Nibble records of one lane are at least two core cycles apart, so a nibble
record reads its words before the writes of the two nibble records ahead of
it have reached the memory. The modify cycle takes the newest of those two
writes to the same word in place of the memory's data (Zuera-RA
specification, section 3.5). Any number of hits on one word, on one byte or
on neighbouring bytes, therefore gives exactly the counts of the same hits
taken one at a time in record order. CSL words and stripe words of counter
memory 1 lie in separate address ranges and never alias. Different lanes
have their own memories and never share a word.

8.2 A fold and a hit under it in the next record
------------------------------------------------

A nibble record that folds a structure writes 255 into its byte (both side
bytes for a stripe). The next nibble record of the same nibble that falls
under that structure sees the 255, whatever its spacing, and is filtered.
It changes no count and yields no unit entry and no residual bit. The other
nibbles of its record are decided on their own counts, and at two lanes so
is the other nibble of the same lane. If unit room was low when the first
nibble record reached its threshold, nothing folded and the count was held
at its threshold less one, so the next hit reaches the threshold again and
is decided afresh.

8.3 All lanes producing entries in one cycle
--------------------------------------------

At ``LANES`` = 4 the four nibble records of one record leave their lanes in
the same cycle. The merger writes the record's cell entry, if any residual
bit is set, in the next cycle, and its unit entries one per cycle in nibble
order, nibble *n* in the (*n* + 1)-th cycle. At ``LANES`` = 2 the writes
start later and keep nibble order. Records are at least four core
cycles apart, so the writes of two records never overlap and no entry is
lost or reordered. On the output link the unit entries of one record keep
nibble order. How they interleave with the cell entries is free.

8.4 A step marker behind a full cell list
-----------------------------------------

A marker never waits for room in the lists. If a barrier slot is free, the
marker sets its barrier at the current write position of both lists, and
its marker entry is sent after every unit and cell entry written before it,
the full list's 256 entries included. Cell entries of the step that found
the list full were lost, and are counted in this marker entry's lost field
and in ``LOST_CELLS``. Cell entries of the next step enter the list as
slots free up, and those that find it full count towards the next marker
entry. Unit entries are never lost, and records are never stalled.

8.5 A fifth marker while four barriers wait
-------------------------------------------

The marker is written into neither list, and its tag is lost. It counts in
``MARKERS`` and in ``SKIPPED_MARKERS``. The entries of its step and of the
next step are sent ahead of the next marker entry that is written, and that
entry reports the skipped markers in bits [55:48] and the cell entries lost
in both steps in bits [47:32]. The four waiting marker entries are sent
unchanged.

8.6 An SPI write meeting a hardware update
------------------------------------------

No register is written both by the SPI slave and by the hardware.
``CTRL``, ``LANE_EN``, ``THRESH`` and ``GEOM`` are written only through
SPI, the status registers only by the hardware, and ``CMD`` holds nothing.
An SPI write therefore never meets a hardware update. A command that meets
a clear or BIST in progress is handled as in sections 8.8 and 8.9.

8.7 An SPI read of a changing counter
-------------------------------------

The read takes all 32 bits in one core cycle. A counter that changes in
that cycle reads as its old or its new value, never a mix of the two, and
which of the two is free. ``RECORDS`` is read whole. A link counter is
read from the core's copy of all four counters, which is loaded whole as
given in section 5.3.

8.8 BIST started during traffic
-------------------------------

Once ``CMD.BIST_START`` has taken effect, ``STATUS.BIST_BUSY`` is 1 and
``STATUS.CORE_READY`` is 0, and every record and marker taken is discarded
and counted in ``CLEAR_DROPS``. Both lists and the marker queues
are emptied at once, and the entries they held are lost without being
counted. Nibble records already in the lanes finish their counter writes,
but their entries are not written. Entries already in the entry FIFO are
still sent. March C- starts once the lanes are idle and runs for 23,058
core cycles (12,810 at two lanes). When it ends, ``STATUS.BIST_DONE`` is
set, ``BIST_RESULT`` is valid, and the enabled lanes are cleared (section
8.9). Records are taken again once ``STATUS.CORE_READY`` is 1.

A ``CMD.BIST_START`` written while BIST is requested or running is ignored.
One written during a clear waits for the clear to end. It takes effect as
above when it is taken, so ``STATUS.BIST_BUSY`` is 1 and both lists and the
marker queues are emptied at once, while ``STATUS.CLEARING`` stays 1 until
the clear ends. With every lane enabled and active, a ``STATUS`` read during
the wait gives 0xF26 (0x326 at two lanes). A ``CMD.CLEAR`` written during
BIST is covered by the clear that follows BIST.

8.9 A counter clear started during traffic
------------------------------------------

A clear is started by ``CMD.CLEAR``, by a ``LANE_EN`` bit turning to 1, by
the end of a core reset and by the end of BIST. Once the request has taken
effect, ``STATUS.CLEARING`` is 1, ``STATUS.CORE_READY`` is 0, and every
record and marker taken is discarded and counted in ``CLEAR_DROPS``. A
marker discarded this way produces no marker entry and is not reported as
skipped, so its step and the next one are reported together. Nibble records
already in the lanes finish normally and their entries are written. The
clear then writes zero into every word of the counter memories of the
enabled lanes in 256 cycles, and records are taken again from the cycle
after it ends. The lists, the marker queues and the output link are not
affected. A clear requested while one runs follows it as a second clear.
Requests that arrive during one clear are merged into one second clear,
which covers every lane that they name and that is still enabled. With no
lane enabled, a clear takes no cycle and discards nothing.

8.10 A LANE_EN write during traffic
-----------------------------------

A bit that turns from 0 to 1 starts a clear of that lane, which holds up
the records of every lane as in section 8.9. The lane becomes active when
its clear ends, and lanes that stay enabled keep their counts. A bit that
turns from 1 to 0 makes its lane inactive, with no clear. A record taken
within two core cycles of the write may still use the lane. Nibble
records already in the lane complete and their entries are written. Later
fail bits of the lane's nibble are ignored and appear in no entry. A write
that changes no bit has no effect.

8.11 rst_n in mid-traffic
-------------------------

Every register is reset at once. An entry in progress is cut off,
``lnk_out_valid`` and ``lnk_out_sop`` go low, and every entry in the lists
and FIFOs is lost. ``lnk_out_clk`` keeps running. Configuration returns to
its reset values with ``LANE_EN`` at 0.

When ``rst_n`` rises, each clock domain leaves reset on the second rising
edge of its own clock. An SPI frame may start at once. Its request is held
until the core has left reset and is then taken, so the first frame after
``rst_n`` rises is carried out. A record whose first beat is sampled after
the link domain has left reset is taken. A record that starts while the
link domain is leaving reset is either taken whole, or discarded with each
of its remaining beats counted in ``LINK_MALFORMED`` (one to three counts),
and which of the two is free.

8.12 CTRL.CORE_RST in mid-traffic
---------------------------------

The core enters reset as soon as the write takes effect, with the effects
listed in section 6, and from that edge the core takes no record and
writes no entry. Records in the lanes, the lists and the FIFOs are lost
without being counted. The reset reaches the link domain as a request
loaded on the next rising edge of ``core_clk``. The link sides of both
crossing FIFOs enter reset just after the second rising edge of
``lnk_in_clk`` after that edge, or the third if the synchronizer resolves
late, and their core sides follow on the third rising edge of ``core_clk``
after that, or the fourth if that synchronizer resolves late.
Counting the rising edges of ``lnk_in_clk`` from the request's edge, a
record whose last beat is sampled on edge 1 or earlier is lost without
being counted, and one sampled on edge 3 or later counts in
``LINK_RESET_DROPS``. One sampled on edge 2 is either lost or counted, and
which of the two is free. Up to edge 2 (edge 3 if the synchronizer resolves
late) the transmitter can still take one entry that was written into the
entry FIFO before the take, and it sends that entry whole. While the bit is set, ``STATUS`` reads 0x020 with the link running,
the core counters read 0, and no other entry leaves on the output link.

When a write of 0 is taken, the core leaves reset on the second rising edge
of ``core_clk``, and the clear of the enabled lanes follows at once. The
request ends on the next rising edge of ``core_clk``, once the link side
has been seen in reset. The core sides of the crossing FIFOs leave reset on
the fourth rising edge of ``core_clk`` after the take, and their link sides
on the fourth rising edge of ``lnk_in_clk`` after the request's last edge,
or the fifth if the synchronizer resolves late. Counting edges from that
edge, a record whose last beat is sampled on edge 4 or earlier counts in
``LINK_RESET_DROPS``, and one sampled on edge 6 or later is taken. One
sampled on edge 5 is either counted or taken, and which of the two is
free. Records taken during the clear count in ``CLEAR_DROPS``, and those
taken after it are processed. An SPI access in the first cycle after the
release, a ``CMD`` write included, is taken normally.

If ``lnk_in_clk`` is stopped, or so slow that the link side has not yet
been seen in reset, the request stays set after a write of 0, so the link
side is still reset once the clock runs. Until it has been, the core takes
no record and writes no entry, although ``STATUS.CORE_READY`` may already
read 1. With the clock running again at 100 MHz, the link side enters reset
just after its second rising edge and leaves it on the sixth, the core
sides are reset and released within five link cycles of the restart, and
records and entries move again about ten link cycles after it. The same
holds for ``CTRL.LINK_RST`` (section 8.13), with ``STATUS.LINK_READY``
falling and rising as the link side does.

8.13 CTRL.LINK_RST in mid-traffic
---------------------------------

The streamer writes no entry and the distributor takes no record once the
write is taken, and the record FIFO's read side enters reset on the next
rising edge of ``core_clk``, where the request to the link domain is
loaded. The link domain enters reset just after the second rising edge of
``lnk_in_clk`` after the request's edge, or the third if the synchronizer
resolves late, with the effects listed in section 6. A record
in progress and the records in the record FIFO are lost without being
counted, and records arriving while the bit is set are ignored and not
counted. An entry in progress is cut off, and up to four entries in the
entry FIFO are lost without being counted. The core keeps running, so its
lists fill and may lose cell entries, which are counted as usual.
``STATUS.LINK_READY`` is 0 and the link counters read 0.

When a write of 0 is taken, the request ends on the next rising edge of
``core_clk`` once ``STATUS.LINK_READY`` has been seen at 0, and the link
domain leaves reset on the fourth rising edge of ``lnk_in_clk`` after that
edge, or the fifth if the synchronizer resolves late. ``STATUS.LINK_READY``
follows within three core cycles. A write made while ``lnk_in_clk`` is
stopped takes effect once it runs, as in section 8.12. Records sent after ``LINK_READY`` reads 1 are taken. A
record that starts while the link domain is leaving reset is taken or
discarded as in section 8.11. The streamer resumes with the oldest entry
waiting in the lists, and ``ENTRIES_SENT`` counts from 0.

8.14 spi_cs_n raised in mid-frame
---------------------------------

Only the frame logic is reset, and record traffic is not affected. A frame
cut before bit 47 writes nothing. A read requested at bit 7 of a cut frame
is still answered by the core, which has no effect because no read has a
side effect. A frame cut after bit 47 completes its write. The next frame
starts normally at the next falling edge of ``spi_cs_n``, provided the
spacing of section 4.2 is kept.

8.15 CTRL.OUT_CLK_STOP changed in mid-entry
-------------------------------------------

The core takes a ``CTRL`` write on the third rising edge of ``core_clk``
after the ``spi_sclk`` edge that samples bit 47 (the fourth if the request's
synchronizer resolves late). The bit then reaches the link domain one to
three link cycles later: the synchronizer's first stage takes it on the
next rising edge of ``lnk_in_clk`` and its second stage one period after. It never stops ``lnk_out_clk`` inside an entry or its postamble: an
entry in progress and its four postamble edges are sent with the clock
running whichever way the bit changes. A stopped clock starts within three
link cycles of a clear reaching the link domain. The outcome of every
change of the bit and of each reset is listed in the Zuera-RA
specification, section 11.2.
