.. ===========================================================================
.. specification.rst  Zuera-RA design specification
.. ===========================================================================

===================================
Zuera-RA redundancy-analysis folder
===================================

1. Design
=========

Zuera-RA folds DRAM wafer-test fail records into repair units. One chip sits
on each test-site board between the fail-capture FPGA and the repair-solution
processor. Fail records arrive on a 16-bit forwarded-clock link, one record
every four link cycles at most. Each record is split by DQ nibble over four
lanes. A lane maps the fail address to a sub-word-line driver (SWD), a
sense-amplifier stripe (stripe) and a column-select line (CSL), counts fails
per structure in two counter memories, and folds a structure into one repair
unit once its count or adjacency pattern reaches a threshold. Fails under a
folded structure are dropped. A merger writes repair units and residual
single-cell fails into two list memories, and a streamer returns them on an
8-bit forwarded-clock link. An SPI slave holds the configuration and starts
memory BIST.

The chip is one flat level, ``zuera``. The top module ``zuera`` holds the
64-pad ring and the core module ``zuera_core``. The number of lanes is the
parameter ``LANES`` of ``zuera_core``, built at 4. The value 2 is also
accepted, in which case lane *i* serves nibbles 2\ *i* and 2\ *i*\ +1 with its
memories split by nibble (section 5.5).

2. Clocks, resets and modes
===========================

2.1 Clocks
----------

The clocks below are asynchronous to one another.

============== =============== ============ ==========================================
Clock          Source          Period       Logic
============== =============== ============ ==========================================
``core_clk``   north pad       7.142 ns     everything but the link and SPI logic
``lnk_in_clk`` west pad        10 ns        link receiver and transmitter, FIFO sides
``lnk_out_clk`` east pad       10 ns        forwarded copy of ``lnk_in_clk``, not inverted
``spi_sclk``   south pad       50 ns        SPI shift logic
============== =============== ============ ==========================================

``lnk_out_clk`` runs whenever ``lnk_in_clk`` runs, in reset too.

2.2 Resets
----------

``rst_n`` is asynchronous and active low. Each clock domain asserts its reset
asynchronously and releases it on its own clock through a two-stage reset
synchronizer. The SPI shift logic is the exception: it is held in reset while
``rst_n`` is low or ``spi_cs_n`` is high, and leaves reset at the falling edge
of ``spi_cs_n`` (``spi_sclk`` is low then in mode 0). A synchronizer on
``spi_sclk`` would lose the first bits, because that clock runs only inside
transfers. The host keeps ``spi_cs_n`` high until ``rst_n`` has risen.

Two soft reset bits in ``CTRL`` (section 7) reset the core and the link
domains alone. Configuration registers are reset by ``rst_n`` only, so they
stay readable and writable during a soft reset. A reset of either side of a
crossing FIFO clears both sides. No port accepts a transfer while the logic
behind it is in reset.

The table below states what each reset alone does.

+-----------------------+------------------------------------------------------------------+
| Reset                 | Effect                                                           |
+=======================+==================================================================+
| ``rst_n`` low         | Everything is reset, configuration included. ``LANE_EN`` is 0,   |
|                       | so no lane is cleared or used until the host enables one.        |
+-----------------------+------------------------------------------------------------------+
| ``CTRL.CORE_RST``     | The core datapath, both list memories' pointers, the marker      |
|                       | queues, the core status counters and both crossing FIFOs are     |
|                       | reset. Configuration is kept. While it is set the link receiver  |
|                       | discards every record and counts it in ``LINK_RESET_DROPS``, and |
|                       | the transmitter sends nothing. When it is released, the counter  |
|                       | memories of the enabled lanes are cleared (section 5.6).         |
+-----------------------+------------------------------------------------------------------+
| ``CTRL.LINK_RST``     | The link receiver and transmitter, the link status counters and  |
|                       | both crossing FIFOs are reset. A beat or entry in progress is    |
|                       | cut off, and entries waiting in the entry FIFO are lost. The     |
|                       | core sees an empty record FIFO, and the streamer holds its       |
|                       | entries in the lists until the entry FIFO accepts again.         |
+-----------------------+------------------------------------------------------------------+
| ``spi_cs_n`` high     | Only the SPI bit counter and shift registers are reset. A write  |
|                       | request already launched (after bit 47) is completed.            |
+-----------------------+------------------------------------------------------------------+

2.3 Modes
---------

``func`` is the functional mode (``test_mode`` = 0), in which memory BIST
also runs at speed. ``shift`` is scan shift at 25 MHz on ``core_clk``
(``test_mode`` = 1, ``scan_en`` = 1). In test mode the link and SPI clock
roots are switched to ``core_clk`` by clock multiplexers, and every reset
synchronizer is bypassed by ``rst_n``, so every register shifts on one clock
and under one reset. Every clock gate takes ``scan_en`` on its test enable.
``scan_out`` is driven low while ``test_mode`` is 0.

3. Ports
========

The ports of ``zuera`` are listed below. Every signal passes through a pad.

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

The pad ring has 64 pads. West: 19 signals and one I/O supply pair. East: 11
signals, one I/O pair and two core pairs. North: 9 signals, one I/O pair and
one core pair. South: 7 signals, one I/O pair and two core pairs.

4. Link formats
===============

4.1 Input link
--------------

A record is 64 bits, sent as four beats on consecutive ``lnk_in_clk`` cycles
with ``lnk_in_valid`` high. ``lnk_in_sop`` marks the first beat. Beat *k*
carries record bits [16\ *k*\ +15 : 16\ *k*], so the header comes first.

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

The receiver keeps a beat index from 0 to 3. The rules are as follows.

* A beat with ``lnk_in_sop`` high starts a record at index 0. If a record was
  open, it is discarded and counted as malformed.
* A beat with ``lnk_in_sop`` low at index 0 is discarded and counted as
  malformed, one count per beat.
* A cycle with ``lnk_in_valid`` low while a record is open discards the record
  and counts it as malformed.
* A complete record with an illegal opcode is discarded and counted as
  malformed.
* A complete legal record is written into the record FIFO. If the core is in
  reset it is discarded and counted in ``LINK_RESET_DROPS``. If the FIFO is
  full it is discarded and counted in ``LINK_OVERFLOW``.

The record FIFO holds 8 records. At the closest spacing of 4 link cycles a
record arrives every 5.6 core cycles on average, and the core takes one every
4 core cycles, so the FIFO never fills in operation.

4.2 Output link
---------------

Each list entry is 64 bits, sent as eight beats on consecutive
``lnk_out_clk`` cycles, least significant byte first, with ``lnk_out_sop``
on the first beat and ``lnk_out_valid`` high on all eight. Entries may follow
one another with no gap. The link carries one entry per 80 ns, which is half
the record rate. Data changes on the rising edge of ``lnk_out_clk`` and is
sampled by the receiver on the next rising edge.

4.3 Entries
-----------

Bits [63:62] give the kind of an entry. Reserved bits are 0.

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

5. Operation
============

5.1 Distributor
---------------

The distributor takes at most one record from the record FIFO every 4 core
cycles. While a counter clear or BIST runs it takes every record and
discards it, counting fail records and markers alike in ``CLEAR_DROPS``.
Otherwise, for a fail record it forms one nibble record for each nibble
whose lane is active and whose four mask bits are not all zero. A lane is
active when its ``LANE_EN`` bit is set and its memories have been cleared
since that bit was set. Fail bits of inactive lanes are ignored. At
``LANES`` = 4 every nibble record of a record enters its lane in the same
cycle. At ``LANES`` = 2 lane *i* takes nibble 2\ *i* first and nibble
2\ *i*\ +1 two cycles later. A fail record with no nibble record still counts
in ``RECORDS`` and yields nothing. A step marker goes to the merger in record
order.

5.2 Mapper
----------

The mapper turns the record's bank *b*, row *r* and column *c* into the
indices below, with the fields of ``GEOM`` (section 7) and
lowmask(*p*) = 2\ :sup:`p` - 1. Shifts and sums are exact (no bits are lost).

* swd = (*b* << SWD_BANK_POS) | ((*r* >> SWD_ROW_SHIFT) & lowmask(SWD_BANK_POS))
* mat = *r* >> MAT_SHIFT, and side = *c*\ [0]
* stripe = (*b* << STRIPE_BANK_POS) | ((mat + *c*\ [0]) & lowmask(STRIPE_BANK_POS))
* csl = (*b* << CSL_BANK_POS) | ((*c* >> CSL_COL_SHIFT) & lowmask(CSL_BANK_POS))
* count = the number of set bits in the nibble mask (1 to 4)

A cell on an even column is sensed in stripe mat (side 0), and one on an odd
column in stripe mat + 1 (side 1). A nibble record is unmapped when swd is not
below 1,024, csl not below 768 or stripe not below 128 (at ``LANES`` = 2: 512,
384 and 64). An unmapped nibble record reads and writes no counter, its bits
are residual, and it counts in ``UNMAPPED``. The reset values of ``GEOM`` map
16 banks onto 1,024 SWDs, 512 CSLs and 128 stripes.

5.3 Counter memories
--------------------

Counter memory 0 holds the 1,024 SWD counts, four to a word, SWD *s* in byte
*s* mod 4 of word *s* div 4. Counter memory 1 holds the 768 CSL counts in
words 0 to 191 in the same way, and two stripes in each of words 192 to 255:
stripe *t* is in word 192 + *t* div 2, its side 0 count in byte
2(*t* mod 2) and its side 1 count in byte 2(*t* mod 2) + 1.

A count byte is 0 to 254 while its structure is not folded. The code 255
(all ones) marks a folded SWD or CSL, and a folded stripe has 255 in both of
its side bytes. A side count saturates at 254, so an unfolded stripe never
reads as folded.

5.4 Fold decision
-----------------

The thresholds are T\ :sub:`swd`, T\ :sub:`csl` and T\ :sub:`adj` from
``THRESH``. A written value of 0 acts as 1 and 255 acts as 254. A mapped
nibble record with count *n* reads SWD count *s*, CSL count *k* and the
stripe's side counts *a* (its own side) and *o* (the other side). It is
decided as a whole:

1. If *s* = 255, *k* = 255 or the stripe is folded, the fail lies under a
   folded unit. It is filtered: no count changes, and it yields no entry and
   no residual bit.
2. Otherwise the new counts are *s'* = *s* + *n*, *k'* = *k* + *n* and
   *a'* = min(*a* + *n*, 254). The SWD reaches its threshold when
   *s'* >= T\ :sub:`swd`, the CSL when *k'* >= T\ :sub:`csl`, and the stripe
   when *a'* >= T\ :sub:`adj` and *o* >= T\ :sub:`adj`.
3. If a structure reaches its threshold and the merger's unit room flag is
   high, every structure that reached its threshold is folded (its bytes are
   written as 255), the others are written with their new counts, and the
   lane yields one unit entry listing the folded ones. The nibble yields no
   residual bit.
4. If a structure reaches its threshold and unit room is low, nothing folds.
   A count that reached its threshold is written as its threshold minus one
   (for the stripe, *a'* is written as T\ :sub:`adj` - 1), the others with
   their new counts, and the nibble's mask bits are residual.
5. If no structure reaches its threshold, the new counts are written and the
   nibble's mask bits are residual.

Folding the previous nibble record's structures takes effect for the next
nibble record of the lane, whatever the spacing: a fail under a structure
folded by the record before is filtered.

5.5 Lane pipeline
-----------------

A lane takes one nibble record every two cycles. Cycle 0 is the cycle in
which the nibble record is in the lane's input register.

======= ===============================================================================
Cycle   Work
======= ===============================================================================
0       mapper computes the indices and the count; result registered
1       port B of memory 0 reads the SWD word, port B of memory 1 the CSL word
2       both words registered at the macro pins; port B of memory 1 reads the stripe word
3       stripe word registered at the macro pins
4       modify: forwarding, byte select, add, saturate, compare, decision; registered
5       port A writes the SWD word (memory 0) and the CSL word (memory 1); result to merger
6       port A of memory 1 writes the stripe word
======= ===============================================================================

Every write is a whole word. A nibble record's reads are issued before the
writes of the two nibble records ahead of it have reached the memory, so the
modify cycle compares each word address with the words written by those two
and takes the newest match. Port B of memory 1 is busy every cycle and so is
its port A, each at one read-modify-write a cycle. The macros' read data
leaves 1.9 ns of the period at the slow corner, so it is registered at the
macro pins and nothing else is put in that cycle.

At ``LANES`` = 2 each memory is split by nibble, with the nibble's low bit as
the top address bit: 512 SWD counts in words 0 to 127 of each half, 384 CSL
counts in words 0 to 95 and 64 stripes in words 96 to 127 of each half of
memory 1. The 512x32 macro is not used, because its slow-corner
clock-to-output of 6.6 ns leaves no room in the period.

5.6 Counter clear
-----------------

A clear writes zero into every word of the counter memories of a set of
lanes, on port A, in 256 cycles (1.83 us). It runs:

* when a core reset (``rst_n`` or ``CTRL.CORE_RST``) ends, for the lanes
  whose ``LANE_EN`` bit is set;
* when a ``LANE_EN`` write sets a bit that was clear, for those lanes;
* on ``CMD.CLEAR``, for the lanes whose ``LANE_EN`` bit is set;
* when BIST ends, for the lanes whose ``LANE_EN`` bit is set.

A clear with no lane to clear takes no cycle. A request that arrives during
a clear waits for it to end. Records taken during a clear are discarded and
counted in ``CLEAR_DROPS`` (section 5.1). Step markers leave the counts as
they are, so counts build up over the steps of one device, and the host
clears them between devices.

5.7 Merger and unit room
------------------------

The merger receives each lane's decision and collects those of one record.
It packs the residual bits of every lane into one cell entry with the
record's bank, row and column, and writes it into the cell list if the mask
is not zero. It writes one unit entry for each nibble that folded, in nibble
order. It writes at most one entry per list per cycle.

The unit room flag is a register of the merger. It is high while the unit
list has at least 32 free slots. At most 16 unit entries can be decided but
not yet written (4 records of 4 nibbles), so a folded unit always finds a
slot and unit entries are never lost.

If the cell list has no free slot, the cell entry is lost and counted in the
current step's lost count and in ``LOST_CELLS``. Records are never stalled.

5.8 Lists, steps and output order
---------------------------------

Each list is a ring of 256 entries in one 256x64 single-port memory. The
merger's writes have priority over the streamer's reads.

A step marker sets a barrier at the current write position of both lists.
Each list has a queue of four barriers, and a marker queue holds each
barrier's step tag, lost count and skipped count. A marker that finds the
queue full is not written into either list. It is counted as skipped, in
``SKIPPED_MARKERS`` and in the next marker entry, and the steps on either side
of it are reported as one.

The streamer moves entries into the entry FIFO in this order:

1. a unit entry that lies ahead of the first barrier of the unit list;
2. when there is none, a cell entry that lies ahead of the first barrier of
   the cell list;
3. when both lists are at their first barrier, the marker entry, which
   removes both barriers.

So the entries of a step are sent before its marker entry, and its marker
entry before any entry of the next step. Within a step, unit entries are
sent in the order in which they were written, and so are cell entries, but
how unit and cell entries interleave depends on timing and is free. Cell
entries leave while a step is still running, so a long step with few fails
loses none.

5.9 Output link rate
--------------------

A record yields at most one cell entry and ``LANES``\ -many unit entries. The
output link carries one entry every two records, so a workload that yields
more than that on average fills the cell list and loses cell entries. Unit
entries are protected by unit room (section 5.7).

5.10 Latency
------------

Without contention a nibble record's entries are written into the lists at
most ten core cycles after it enters its lane.

6. Memory BIST
==============

``CMD.BIST_START`` starts memory BIST. It runs March C- through each macro
port's BIST pins, first port A and then port B of both counter memories of
lane 0, then lanes 1 to 3 in turn, and then both list memories together. So
only two macros are active at once and the supply current stays below full
load. Each pass writes and reads whole words of all zeros and all ones.

Records taken while BIST runs are discarded and counted in ``CLEAR_DROPS``.
BIST overwrites the list memories, so when it starts both lists, the marker
queues and the entry counts are emptied, and what they held is lost without
being counted. When BIST ends, the enabled lanes are cleared (section 5.6),
``STATUS.BIST_DONE`` is set and ``BIST_RESULT`` holds one fail bit per port.
A run takes 23,058 core cycles (165 us), which includes two idle cycles
after each pass so that its last read is checked while its memories are
still selected.

7. Registers
============

Registers are 32 bits wide and addressed by a 7-bit word address through the
SPI slave. Reads of an unlisted address return 0, and writes to it or to a
read-only register are ignored. Configuration registers are reset by
``rst_n`` only. Status counters are reset by their domain's reset, and wrap
unless marked as saturating.

========= ===================== ===== =============== =======================================
Address   Name                  Type  Reset           Contents
========= ===================== ===== =============== =======================================
0x00      ``ID``                RO    0x5A52_0004     [31:16] 0x5A52, [7:0] ``LANES``
0x01      ``CTRL``              RW    0               [0] CORE_RST, [1] LINK_RST
0x02      ``LANE_EN``           RW    0               [3:0] lane enables (lane *i*, bit *i*)
0x03      ``CMD``               WO    0               [0] CLEAR, [1] BIST_START; reads 0
0x04      ``STATUS``            RO    --              see below
0x05      ``BIST_RESULT``       RO    0               fail bits, see below
0x06      ``THRESH``            RW    0x0004_0808     [7:0] T_swd, [15:8] T_csl, [23:16] T_adj
0x07      ``GEOM``              RW    0x0055_3F6C     mapper fields, see below
0x08      ``RECORDS``           RO    0               fail records processed by the distributor
0x09      ``MARKERS``           RO    0               step markers processed by the distributor
0x0A      ``CLEAR_DROPS``       RO    0               records discarded in a clear or BIST (sat.)
0x0B      ``LOST_CELLS``        RO    0               cell entries lost (sat.)
0x0C      ``SKIPPED_MARKERS``   RO    0               markers not written (sat.)
0x0D      ``UNIT_ENTRIES``      RO    0               unit entries written
0x0E      ``CELL_ENTRIES``      RO    0               cell entries written
0x0F      ``UNMAPPED``          RO    0               unmapped nibble records (sat.)
0x10      ``LINK_MALFORMED``    RO    0               link domain: malformed beats and records
0x11      ``LINK_RESET_DROPS``  RO    0               link domain: records discarded in core reset
0x12      ``LINK_OVERFLOW``     RO    0               link domain: records lost to a full FIFO
0x13      ``ENTRIES_SENT``      RO    0               link domain: entries sent
========= ===================== ===== =============== =======================================

``RECORDS`` is 32 bits wide and the other counters 16 bits. A record
discarded during a clear or BIST counts in ``CLEAR_DROPS`` alone. The link-domain counters
are Gray-coded and synchronized into the core, so a read can lag an event by
up to four core cycles.

``STATUS`` holds [0] CORE_READY (core out of reset, no clear, no BIST),
[1] CLEARING, [2] BIST_BUSY, [3] BIST_DONE (cleared by BIST_START), [4]
BIST_FAIL (any bit of ``BIST_RESULT``), [5] LINK_READY (link domain out of
reset), and [11:8] the active lanes.

``BIST_RESULT`` bit 4\ *i* is port A of lane *i*'s memory 0, 4\ *i*\ +1 its
port B, 4\ *i*\ +2 port A of memory 1 and 4\ *i*\ +3 its port B. Bit 16 is
the unit list and bit 17 the cell list.

``GEOM`` holds [3:0] SWD_ROW_SHIFT, [7:4] SWD_BANK_POS, [11:8] MAT_SHIFT,
[15:12] STRIPE_BANK_POS, [19:16] CSL_COL_SHIFT and [23:20] CSL_BANK_POS.
Its reset value gives 12, 6, 15, 3, 5 and 5.

Writes take effect from the core cycle in which the SPI request is taken.
A record already past the mapper keeps the values it was mapped and decided
with. No register is written both by the SPI slave and by the hardware, so an
SPI write never meets a hardware update. A read of a counter that changes in
the same cycle returns the old or the new value.

8. SPI slave
============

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

A read is requested when bit 7 is sampled. The slave changes ``spi_miso``
just after each rising edge of ``spi_sclk`` and holds it for a full period:
data bit 31 appears after the rising edge that samples bit 15 and is sampled
by the host at the edge of bit 16. A write is requested when bit 47 is
sampled. A frame that ends before bit 47 writes nothing, and bits after 47
are ignored. ``spi_miso`` is 0 outside the data bits of a read.

A request crosses into the core as a toggle with its address and data held
in registers that only ``rst_n`` resets, so raising ``spi_cs_n`` right after
bit 47 cannot disturb a write. The core answers with a toggle, which the
slave synchronizes before it loads the read data at bit 15. Frames must be
at least 8 ``spi_sclk`` periods apart, with ``spi_cs_n`` high for at least
one period between them.

9. Power management
===================

9.1 Clock gating
----------------

Clock gating has two levels, and every gate is ``sg13g2_slgcp_1`` with its
test enable on ``scan_en``. Root gates near the core centre gate each lane,
the merger with the lists, the streamer, the distributor and BIST. A root
gate opens only while its unit has work in flight, is being cleared, or is
under BIST, so it closes between pattern steps. A lane's root gate also
stays closed while the lane is inactive. Leaf gates inside each unit gate
pipeline stages by their valid bits and register groups by their enables,
each FIFO entry included.

Each memory port has its own clock gate, and its clock, ``MEN``, ``REN`` and
``WEN`` are active only in cycles with an access. An inactive lane receives
no nibble records and its memories see no edge and no enable change.

9.2 Workloads
-------------

The three workloads below define every power figure.

+-----------+-------------------------------------------------------------------+
| Workload  | Definition                                                        |
+===========+===================================================================+
| Full load | An x16 part failing every cell: mask 0xFFFF on every record, one  |
|           | record every four link cycles, addresses in the tester's order    |
|           | (column fastest, then row, then bank), reset thresholds and       |
|           | geometry, all lanes enabled.                                      |
+-----------+-------------------------------------------------------------------+
| x4        | The same with mask 0x000F and lane 0 enabled alone.               |
+-----------+-------------------------------------------------------------------+
| Idle      | All clocks running, configuration loaded, all lanes enabled, no   |
|           | records.                                                          |
+-----------+-------------------------------------------------------------------+

Standard-cell power leaves out macros and pads. Idle must be at most 15% of
full load and x4 at most 45%. The record path (receiver, FIFO, distributor)
runs at the full record rate in the x4 workload too, so the shared units and
the ungated clock trunk must stay under about a quarter of full-load
standard-cell power.

10. Test
========

Scan has four chains of equal length (within one register), stitched by
location after global placement and holding every register of every domain.
Scan flops are ``sg13g2_sdfrbp`` or ``sg13g2_sdfrbpq``. No chain ends on a
synchronizer's first stage. Memory BIST is described in section 6.

11. Timing
==========

Every clock has 0.21 ns setup and 0.05 ns hold uncertainty. On-chip variation
is 5% on cells and nets. Timing is signed off at slow (1.08 V, 125 C) and
fast (1.32 V, -40 C). Port budgets count from the clock at its pin.

=================== ============== ================= =================
Ports               Clock          Input delay       Output delay
=================== ============== ================= =================
``lnk_in_*``        ``lnk_in_clk`` 0.8 ns to 4.5 ns
``lnk_out_*``       ``lnk_out_clk``                  0 ns to 4.5 ns
``spi_*``           ``spi_sclk``   0 ns to 20 ns     0 ns to 20 ns
scan ports (shift)  ``core_clk``   0 ns to 10 ns     0 ns to 10 ns
=================== ============== ================= =================

Output ports carry 10 pF. Inputs get an input transition rather than a
driving cell. ``spi_miso`` is launched on the rising edge and held for a full
period, since the output pad alone takes about 4 ns at 10 pF. Every crossing
and the reset input are bounded by a maximum delay of one core period
(7.142 ns) with hold not checked. Insertion delay from the ``core_clk`` pad
is at most 3.5 ns.
