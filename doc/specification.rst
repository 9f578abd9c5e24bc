.. ===========================================================================
.. specification.rst  Zuera-RA design specification
.. ===========================================================================

=======================
Zuera-RA specification
=======================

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
memories split by nibble (section 3.5).

The ports, the link formats, the registers and the SPI frame are given in
the Zuera-RA interface. Pads, supplies and the use of the chip on the board
are given in the Zuera-RA integration notes.

The RTL that this specification describes is frozen. A later change to it
needs a reason from a report, a review or a failing test, and the outline
of section 9 is fixed with it. The two-lane build is a second product,
the level ``zuera_two_lane`` of section 12.

2. Clocks, resets and modes
===========================

2.1 Clocks
----------

The clocks below are asynchronous to one another.

=============== =============== ============ ==============================================
Clock           Source          Period       Logic
=============== =============== ============ ==============================================
``core_clk``    north pad       7.142 ns     everything but the link and SPI logic
``lnk_in_clk``  west pad        10 ns        link receiver and transmitter, FIFO sides
``lnk_out_clk`` east pad        10 ns        forwarded copy of ``lnk_in_clk``, not inverted
``spi_sclk``    south pad       50 ns        SPI shift logic
=============== =============== ============ ==============================================

``lnk_out_clk`` runs whenever ``lnk_in_clk`` runs, in reset too. Release
1.2 can stop it between entries (section 11).

The SPI slave hands each request to the core as a toggle, with the address
and data in registers that only ``rst_n`` resets, and the core answers with
a toggle of its own, which the slave synchronizes on ``spi_sclk``. The slave
launches a request only when the previous one has been answered, so those
registers never change while the core may read them. While ``core_clk`` is
stopped, the first request therefore waits and is carried out when the
clock runs again, and later requests are dropped until it has been answered
(Zuera-RA interface, section 4.2).

2.2 Resets
----------

``rst_n`` is asynchronous and active low, and must stay low for at least
20 ns. It clears every register at once, through the reset synchronizers
and, in the SPI slave, directly in the request registers. Every path from
the pin is bounded to one core period (7.142 ns) at the slow corner and
timed at sign-off (section 7). A reset pin of the kit's flip-flops needs a
low pulse of at most 4.14 ns at the slow corner, the ``min_pulse_width`` of
``RESET_B`` of ``sg13g2_dfrbp_1`` and ``sg13g2_sdfrbp_1`` at the largest
input transition of the Liberty tables (2.51 ns), and 0.85 ns at 0.52 ns.
The 20 ns limit covers that path, the shrink of the pulse on its way and
the pulse width, with margin.

Each clock domain asserts its reset asynchronously and releases it on its
own clock through a two-stage reset synchronizer. The SPI shift logic is the
exception: it is held in reset while ``rst_n`` is low or ``spi_cs_n`` is
high, and leaves reset at the falling edge of ``spi_cs_n`` (``spi_sclk`` is
low then in mode 0). A synchronizer on ``spi_sclk`` would lose the first
bits, because that clock runs only inside transfers. The host keeps
``spi_cs_n`` high until ``rst_n`` has risen.

Two soft reset bits in ``CTRL`` (Zuera-RA interface, section 5.2) reset the
core and the link domains alone. Configuration registers are reset by
``rst_n`` only, so they stay readable and writable during a soft reset. Both
soft resets reset both sides of each crossing FIFO, in the order given
below. No port accepts a transfer while the logic behind it is in reset.

The reset synchronizers and the order of the soft resets are held in the
unit ``reset_control`` (instance ``u_resets`` of ``zuera_core``). Its resets
are listed below.

===================== ============== ================================ ======================================
Reset                 Clock          Asserted by                      Logic
===================== ============== ================================ ======================================
``por_rst_n``         ``core_clk``   ``rst_n``                        configuration, SPI request handshake,
                                                                      core copy of the link counters
``core_rst_n``        ``core_clk``   ``rst_n``, ``CORE_RST``          distributor, lanes, merger, lists,
                                                                      streamer, BIST, core counters
``link_rst_n``        ``lnk_in_clk`` ``rst_n``, ``LINK_RST``          receiver, transmitter, link counters,
                                     synchronized                     clock stop unit
``fifo_link_rst_n``   ``lnk_in_clk`` ``rst_n``, either soft reset     link sides of both crossing FIFOs
                                     synchronized
``record_read_rst_n`` ``core_clk``   ``rst_n``, ``LINK_RST`` one      record FIFO read side
                                     cycle later, ``CORE_RST`` after
                                     the link side
``entry_write_rst_n`` ``core_clk``   ``rst_n``, either soft reset     entry FIFO write side
                                     after the link side
===================== ============== ================================ ======================================

Each soft reset reaches the link domain as a request, a register on
``core_clk`` loaded on the edge after the take of the ``CTRL`` write. The
request follows its bit and, once the bit is cleared, stays set until the
core has seen the link side in reset through a synchronizer (``LINK_READY``
for ``CTRL.LINK_RST``, the link sides of the FIFOs for ``CTRL.CORE_RST``).
A bit set and cleared while ``lnk_in_clk`` is stopped or slow therefore
still resets the link side once the clock runs. The requests pass
two-stage synchronizers on ``lnk_in_clk``, so the link resets assert just
after a rising edge of that clock, the second after the request's edge, or
the third if the first stage resolves late. After the request ends they
also pass the reset synchronizer, and end on the fourth or fifth rising
edge after its last edge.

A side of a crossing FIFO whose pointer the other side synchronizes enters
reset only while that side is in reset or idle, with nothing pushed or
popped, because a pointer that jumps to zero in front of a running
synchronizer can read as any count. The core sides therefore keep the order
below.

* The entry FIFO's write side enters reset only after its link side has,
  under either soft reset. A register on ``core_clk`` asserts it on the
  third rising edge after the link side's reset, once that reset has come
  back through a synchronizer (the fourth if it resolves late).
* Under ``CTRL.CORE_RST`` the record FIFO's read side waits for the link
  side in the same way.
* Under ``CTRL.LINK_RST`` the record FIFO's read side enters reset on the
  first rising edge of ``core_clk`` after the take, ahead of the link side,
  and stays in reset until the link side has been seen in reset. This is
  the one exception to the order. The link side may see a wrong read
  pointer for the one to three link cycles before its own reset, which has
  no lasting effect, because that reset then clears all that the side
  holds and counts.
* From the take of either bit until its request has ended, the distributor
  takes no record and the streamer writes no entry. A head that the record
  FIFO's read side loads across the link side's pointer jump is cleared by
  that side's own reset before the distributor could take it.
* After the write of 0, both core sides leave reset on the fourth rising
  edge of ``core_clk`` after the take, or once the link side has been seen
  in reset if that is later, while the link sides are still in reset and
  hold their pointers at zero.

What each reset alone does is given in the Zuera-RA interface, section 6,
and its outcome in mid-traffic in section 8 of that document.

2.3 Modes
---------

``func`` is the functional mode (``test_mode`` = 0), in which memory BIST
also runs at speed. ``shift`` is scan shift at 25 MHz on ``core_clk``
(``test_mode`` = 1, ``scan_en`` = 1). In test mode the link and SPI clock
roots are switched to ``core_clk`` by clock multiplexers, and every reset
synchronizer is bypassed by ``rst_n``, so every register shifts on one clock
and under one reset. Every clock gate takes ``scan_en`` on its test enable.
``scan_out`` is driven low while ``test_mode`` is 0.

3. Operation
============

3.1 Distributor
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

3.2 Mapper
----------

The mapper turns the record's bank *b*, row *r* and column *c* into the
indices below, with the fields of ``GEOM`` (Zuera-RA interface, section 5.2)
and lowmask(*p*) = 2\ :sup:`p` - 1. Shifts and sums are exact (no bits are
lost).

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
16 banks onto 1,024 SWDs, 512 CSLs and 128 stripes, and at ``LANES`` = 2 onto
512 SWDs, 256 CSLs and 64 stripes (section 12.7).

3.3 Counter memories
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

3.4 Fold decision
-----------------

The thresholds are T\ :sub:`swd`, T\ :sub:`csl` and T\ :sub:`adj` from
``THRESH``, as they act (Zuera-RA interface, section 5.2). A mapped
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

A fold takes effect for the next nibble record of the same nibble that
falls under that structure, whatever the spacing, and that nibble record is
filtered. At ``LANES`` = 2 the other nibble of the lane keeps counts of its
own (section 12.2).

3.5 Lane pipeline
-----------------

A lane takes one nibble record every two cycles. Cycle 0 is the cycle in
which the nibble record is in the lane's input register.

======= ===============================================================================
Cycle   Work
======= ===============================================================================
0       mapper computes the indices and the count; result registered
1       port B of memory 0 reads the SWD word, port B of memory 1 the CSL word
2       both words registered at the macro pins; port B of memory 1 reads the stripe word;
        word addresses compared with the two writes ahead
3       stripe word registered at the macro pins; newest SWD and CSL words and their count
        bytes selected and registered
4       modify: stripe forwarding, byte select, add, saturate, compare, decision; registered
5       port A writes the SWD word (memory 0) and the CSL word (memory 1); result to merger
6       port A of memory 1 writes the stripe word
======= ===============================================================================

Every write is a whole word. A nibble record's reads are issued before the
writes of the two nibble records ahead of it have reached the memory, so each
word address is compared with the words written by those two and the newest
match is taken. The SWD and CSL words are chosen a cycle early, so the loop
through the modify cycle holds only a two-way choice for the stripe word. Port B of memory 1 is busy every cycle and so is
its port A, each at one read-modify-write a cycle. The macros' read data
leaves 1.9 ns of the period at the slow corner, so it is registered at the
macro pins and nothing else is put in that cycle.

At ``LANES`` = 2 each memory is split by nibble, with the nibble's low bit as
the top address bit: 512 SWD counts in words 0 to 127 of each half, 384 CSL
counts in words 0 to 95 and 64 stripes in words 96 to 127 of each half of
memory 1. The 512x32 macro is not used, because its slow-corner
clock-to-output of 6.6 ns leaves no room in the period.

3.6 Counter clear
-----------------

A clear writes zero into every word of the counter memories of a set of
lanes, on port A, in 256 cycles (1.83 us). It runs:

* when a core reset (``rst_n`` or ``CTRL.CORE_RST``) ends, for the lanes
  whose ``LANE_EN`` bit is set;
* when a ``LANE_EN`` write sets a bit that was clear, for those lanes;
* on ``CMD.CLEAR``, for the lanes whose ``LANE_EN`` bit is set;
* when BIST ends, for the lanes whose ``LANE_EN`` bit is set.

A clear with no lane to clear takes no cycle. A request that arrives during
a clear waits for it to end. Requests that arrive during one clear are
merged into one second clear of every lane that they name and that is still
enabled. Records taken during a clear are discarded and counted in
``CLEAR_DROPS`` (section 3.1). Step markers leave the counts as they are, so
counts build up over the steps of one device, and the host clears them
between devices.

3.7 Merger and unit room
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

3.8 Lists, steps and output order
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

3.9 Output link rate
--------------------

A record yields at most one cell entry and one unit entry per live nibble
(up to four). The output link carries one entry every two records, so a
workload that yields more than that on average fills the cell list and
loses cell entries. Unit entries are protected by unit room (section 3.7).

3.10 Latency
------------

Without contention a nibble record's entries are written into the lists at
most ten core cycles after it enters its lane.

4. Memory BIST
==============

``CMD.BIST_START`` starts memory BIST. It runs March C- through each macro
port's BIST pins, first port A and then port B of both counter memories of
lane 0, then lanes 1 to 3 in turn, and then both list memories together, so
at most two macros are active at once. Each pass writes and reads whole
words of all zeros and all ones. In the list pass both list memories take an
access in every cycle, which draws more core supply current than full load
(Zuera-RA integration notes, section 10.2).

Records taken while BIST runs are discarded and counted in ``CLEAR_DROPS``.
BIST overwrites the list memories, so both lists and the marker queues are
emptied when the command is taken, and what they held is lost without being
counted. ``STATUS.BIST_BUSY`` is 1 from that take. A command that waits
behind a clear is busy and empties the lists in the same way, and the clear
shows in ``STATUS.CLEARING`` until it ends.
The lost and skipped counts of the step in progress are kept and reported in
its marker entry. When BIST ends, the enabled lanes are cleared (section 3.6),
``STATUS.BIST_DONE`` is set and ``BIST_RESULT`` holds one fail bit per port.
A run takes 23,058 core cycles (165 us), which includes two idle cycles
after each pass so that its last read is checked while its memories are
still selected.

5. Power management
===================

5.1 Clock gating
----------------

Clock gating has two levels, and every gate is ``sg13g2_slgcp_1`` with its
test enable on ``scan_en``. Root gates near the core centre gate each lane,
the merger with the lists, the streamer, the distributor and BIST. A root
gate opens only while its unit has work in flight, is being cleared, or is
under BIST, so it closes between pattern steps. A lane's root gate also
stays closed while the lane is inactive. The merger's gate opens only for a
record that brings residual bits, a fold or a marker. The shared units have
gates of the same kind: the registers (opened by an SPI request, a command,
an event or a counter snapshot), ``RECORDS`` (a four-bit prescaler opened by
each record, and its upper 28 bits opened by the prescaler's carry), each side of each crossing FIFO (opened by
a push, a pop or a pointer change), the link receiver's framing (opened
while a beat arrives) and the link transmitter (opened while an entry
waits). Leaf gates inside each unit gate pipeline stages by their valid bits
and register groups by their enables, each FIFO entry included. Only
synchronizer stages, the link receiver's capture of the pads and a few
control flops stay on the free clocks.

The leaf gates are written in the RTL through the clock-gate wrapper, as the
root gates are. Synthesis does not infer them here, because every
register's clear passes through the test-mode bypass of its reset
synchronizer.

The link status counters are not synchronized into the core in every cycle.
An SPI read of one of them requests a copy from the link domain, which
answers within the SPI turnaround. The registers keep a copy of all four
counters in the core, loaded through a gate of its own in the cycle after
the answer toggle has been synchronized, and every read of a link counter
is answered from that copy (Zuera-RA interface, section 5.3).

Each memory port has its own clock gate, and its clock, ``MEN``, ``REN`` and
``WEN`` are active only in cycles with an access. An inactive lane receives
no nibble records and its memories see no edge and no enable change.

5.2 Workloads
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
full load and x4 at most 45%, at the typical and at the slow corner. The
record path (receiver, FIFO, distributor) runs at the full record rate in the
x4 workload too, so the x4 ratio is set mostly by the shared units and the
ungated clock trunk (section 5.4).

5.3 Figures
-----------

The figures are taken from the routed netlist of the final layout of
release 1.1, built from commit ea8c16a (later commits of the release change
no input of the layout), with its extracted wires. Each workload is
simulated on that netlist by its bench run (``workload``, ``x4`` or
``idle``) with ``core_clk`` at 140 MHz and ``lnk_in_clk`` at 100 MHz. A
figure is the mean over a window of the run, which is the 160 us in which
records arrive or, for idle, the 29 us without SPI frames after
configuration. Both corners use the same activity and the same extracted
wires at nominal capacitance, and only the Liberty views change. With the
1.12 times nominal capacitance of the slow timing corner, standard-cell
power at the slow corner rose by 2.5% on the earlier layout and its ratios
moved by less than 0.05 points. The simulation has no delays, so glitches
are not counted. Every output is loaded with 10 pF, the load it is timed
into.

Standard-cell power is split into the clock tree (its buffers and the two
clock multiplexers), the clock gates, the registers and the other logic,
each without leakage, and the leakage of all standard cells. The SRAM
figures come from the kit's Liberty views of the two macros at each corner,
which give a fixed energy per access and pin and one leakage figure per
macro rather than tables over load and slew. They are estimates, and so are
the chip totals that hold them. The pads are the 64 pads of the ring, each
with its own Liberty view.

The figures of both corners are listed below in mW. The ratios are those of
standard-cell power to full load.

====================== ======== ======== ========== ======== ======== ==========
Corner                 Typical, 1.20 V, 25 C        Slow, 1.08 V, 125 C
---------------------- ---------------------------- ----------------------------
Group                  Full     x4       Idle       Full     x4       Idle
====================== ======== ======== ========== ======== ======== ==========
Clock tree             3.420    1.462    0.528      2.687    1.148    0.416
Clock gates            0.350    0.153    0.047      0.264    0.116    0.035
Registers              2.347    0.949    0.125      1.924    0.783    0.100
Other logic            0.722    0.318    0.000      0.573    0.252    0.000
Leakage                0.006    0.006    0.006      0.029    0.029    0.028
Standard cells         6.846    2.889    0.707      5.477    2.328    0.579
Ratio to full load              42.2%    10.3%               42.5%    10.6%
SRAMs (estimate)       0.799    0.201    0.002      0.678    0.177    0.010
Pads                   17.489   17.449   17.417     14.098   14.066   14.040
Chip (estimate)        25.134   20.539   18.126     20.253   16.571   14.629
====================== ======== ======== ========== ======== ======== ==========

Leakage is the same in every workload and is four times higher at the slow
corner, which puts the slow ratios about 0.3 points above the typical ones.
The pads draw almost the same in every workload, because ``lnk_out_clk``
toggles at 100 MHz into its 10 pF throughout. The supplies that the board
must provide are given in the Zuera-RA integration notes, section 10. The
sign-off run's own power figure is the mean over the whole full-load run,
configuration included, and is therefore lower. The SRAM row is the power
analysis's reading of the views, which counts each access of a gated port
at a fraction of its energy; counted access by access, the SRAMs draw
7.808 mW at full load and 1.954 mW in x4 at the typical corner (section
13.5).

5.4 Margin of the x4 ratio
--------------------------

At the slow corner x4 stands 2.5 points below its limit. The units that
carry it at that corner are listed below in mW. A buffer of the clock tree
counts to the unit whose sinks it alone drives, and the trunk is the part
that drives several units. The link holds the receiver, the transmitter,
both crossing FIFOs and the counter copy, and the registers hold the SPI
slave.

============== ======== ======== ======== ==========
Unit           Full     x4       Idle     x4 / full
============== ======== ======== ======== ==========
Lane 0         0.944    0.944    0.006    100%
Lanes 1 to 3   3.066    0.032    0.025    1%
Link           0.758    0.666    0.144    88%
Clock trunk    0.310    0.310    0.310    100%
Distributor    0.276    0.255    0.004    92%
Registers      0.046    0.046    0.036    100%
Other units    0.077    0.075    0.053    97%
All            5.477    2.328    0.579    42.5%
============== ======== ======== ======== ==========

Lane 0 draws a quarter of the four lanes' power, as intended, and lanes 1
to 3 draw almost nothing. The rest of x4 is the shared path, which sees
every record whatever its mask: the link units with the record FIFO, the
ungated trunk of ``core_clk`` and ``lnk_in_clk``, and the distributor. Each
0.1 mW taken off them in both workloads raises the x4 margin by about one
point.

Until release 1.0 the registers' demand gate opened for two cycles on every
record so that ``RECORDS`` counted it, 0.16 mW in every workload, and x4
stood at 44.1% at the slow corner. ``RECORDS`` now counts in a four-bit
prescaler on its own gate, whose carry steps the upper 28 bits at the same
edge (section 5.1), and the registers draw 0.05 mW.

The ratio also moves with the layout. The layouts measured by the own
power check are listed below with their x4 ratios. The first routed ones
were rebuilt from their commits, and the rebuild of commit 4cc9614 equals
that layout file for file.

=========== ======== =========================== ======== ======== ======== ========
Run         Commit   Layout                      Full     x4       x4/full  x4/full
                                                 (mW)     (mW)     typical  slow
=========== ======== =========================== ======== ======== ======== ========
power-r3    8937f6a  after the clock tree,       6.60     2.89     43.9%    not run
                     estimated wires (recorded)
signoff-r1  5348e04  routed, extracted wires     7.205    3.062    42.5%    42.8%
signoff-r2  4cc9614  routed, extracted wires     7.052    3.088    43.8%    44.1%
closure-r1  200e3d9  routed, ECO stage           7.036    3.078    43.7%    44.0%
release-1.0 6ba0220  routed, prescaler           7.052    2.994    42.5%    42.7%
release-1.1 ea8c16a  routed, clock structure     6.846    2.889    42.2%    42.5%
                     of release 1.1
=========== ======== =========================== ======== ======== ======== ========

The full and x4 figures are those of the typical corner. With the same RTL
x4 moved by 1.3 points between two routed layouts, while the x4 power
hardly changed: cheaper lane trees at full load raised the ratio. The
margin of 2.5 points at the slow corner covers that spread. Every layout
must still pass the own power check, which fails when either ratio is over
its limit at either corner.

6. Test
=======

Scan has four chains of equal length (within one register), stitched by
location after global placement and holding every register of every domain.
Scan flops are ``sg13g2_sdfrbp`` or ``sg13g2_sdfrbpq``. No chain ends on a
synchronizer's first stage. Memory BIST is described in section 4, and the
use of test mode on the board in the Zuera-RA integration notes, section 7.

7. Timing
=========

Every clock has 0.21 ns setup and 0.05 ns hold uncertainty. On-chip variation
is 5% on cells and nets. Timing is signed off at slow (1.08 V, 125 C) and
fast (1.32 V, -40 C). The port budgets, the output load and the input
transition are given in the Zuera-RA interface, section 7. Every crossing
and the reset input are bounded by a maximum delay of one core period
(7.142 ns) with hold not checked.

In the functional mode the scan data pins (``SCD``) of all scan flops carry
a false path for hold, inside ``core_clk`` as well as between domains. It is
true because ``scan_en`` is 0 in that mode and every scan flop's enable pin
(``SCE``) is on the ``scan_en`` net, so no scan data pin is selected. Two
own checks hold that structure: the floorplan check finds every register
in a chain and no plain flop, and the scan shift simulation on the final
netlist shifts every chain end to end with ``scan_en``, which fails for a
flop whose enable is on another net. The shift mode times those paths in
full, hold included.

In the shift mode every input is timed against ``core_clk`` with a minimum
delay of 0 ns, as the specification's shift-mode port budget asks. The link
and SPI inputs therefore carry hold padding for about 1.3 ns of core clock
insertion at the fast corner, as delay cells behind their pads (section
8.4), which their functional setup budget of 4.5 ns and 20 ns covers.

8. Clocking
===========

8.1 Core clock
--------------

``core_clk`` enters at the north pad, which stands above the spine channel
(section 9.5). Its trunk runs south down the spine channel to the root clock
gates, which are placed together at the middle of the core's width in the
middle strip, halfway between the lower and the upper counter memories.
Each root gate drives one gated branch: one for each lane, one for the
merger with the lists, and one each for the streamer, the distributor, BIST,
the registers and the core sides of the two crossing FIFOs (section 5.1).
The lanes stand at the four corners of the core, so their branches are
balanced from that common point. The leaf gates lie on the branches of their
units. The insertion delay from the ``core_clk`` pad to any clock pin is at
most 3.5 ns.

The tree is built for the functional mode. The test clock inputs of the two
clock multiplexers are taken off while it is built, because through them
the tree builder would count the link clock's tree as a branch of
``core_clk`` and delay every other branch to its latency. The tree builder's
skew is bounded at 0.15 ns, and a leaf cluster is at most 100 um across and
holds at most eight pins, the fanout limit of the library.

8.2 Memory clocks
-----------------

Each memory port has its own clock gate (section 5.1). Its clock input is
moved up its branch after the tree, one clock net at a time and at most
four levels, until the port's inputs meet hold at the fast corner by
0.10 ns without hold cells. A move stops at a net with eight loads or
with no cell within 400 um of the port gate. A port whose climb stops
short keeps some hold cells. The macro pins then clock ahead of the
registers that write them, which the 0.35 ns hold time of the memories'
inputs asks for, and the read data gains the same time for setup. A gate
that climbs to a long net gets a slower clock edge, up to 0.143 ns at the
typical corner against the limit of 150 ps (design review, C1).

8.3 Link and SPI clocks
-----------------------

``lnk_in_clk`` enters at the west pad and passes a clock multiplexer, which
selects ``core_clk`` in test mode. The multiplexer stands at the west end of
the middle strip beside the link receiver, and the link clock's tree runs
from there to the record FIFO's write side at the west end and to the
transmitter, the entry FIFO's read side and the counter copy at the east
end. ``lnk_out_clk`` is a leaf of that tree at the east pad, not inverted,
and the output link is timed from that pin. ``spi_sclk`` enters at the
south pad and reaches the SPI shift logic through its own multiplexer.

Each multiplexer's test input comes from ``core_clk`` through a test clock
gate among the root gates, closed outside test mode, so the wire from the
gate to the multiplexer carries no clock in the functional mode. After the
tree each test gate is joined to the ``core_clk`` trunk net, with a cell
within 300 um, whose arrival brings the median of its registers nearest to
the median of the ``core_clk`` registers in scan shift.

8.4 Scan shift
--------------

In scan shift every register is on ``core_clk`` and every gate is open. Each
chain keeps the flops that the placement gave it and is stitched again after
the tree in the order in which a walk of the tree from the pad meets them,
so that neighbours in a chain share a leaf buffer or a branch. Each data
input of the link and SPI and each scan input carries a chain of delay cells
behind its pad, sized once for the shift-mode hold of all its registers
after the chains are stitched again, since those inputs are timed against
``core_clk`` with a minimum delay of 0 ns.

8.5 Hold repair
---------------

Hold is repaired to 0.05 ns on the estimates after the tree and on global
routes, and to 0.08 ns on extracted wires in the ECO stage (section 7).
The ECO stage then trims every hold cell that its path does not need: a
delay cell steps down to a faster one and a buffer at the end of the steps
is taken out while the worst hold slack through it stays 0.03 ns above the
margin, and the design rules are repaired after the trim. After the route
of the changed nets, a pin whose hold ends under 0.06 ns gets one delay
cell ahead of it, round by round, three rounds at most.

9. Floorplan
============

9.1 Core size
-------------

The outline was fixed at RTL freeze, and the floorplan script places it as
fixed figures, so that a later netlist keeps it. The core is 1,265.76 by
2,003.40 um (2,535,824 um\ :sup:`2`) and the die 2,026 by 2,762 um
(5,595,812 um\ :sup:`2`). The derivation below, from the frozen netlist, is
the reason for these figures.

The frozen netlist holds 367,592 um\ :sup:`2` of standard cells and
956,494 um\ :sup:`2` of macros, counted as synthesized (before the scan flops
and the placement repairs). At the starting utilization of 53% the core must
cover (367,592 + 956,494) / 0.53 = 2,498,275 um\ :sup:`2`.

A core of 3:2 at that area cannot hold the upper-east lane below the monitor
keep-out, so the middle strip rests on the lower lanes and the height is a
fixed stack plus the keep-out, whose side is a quarter of the core width.
The stack is listed below from the south edge.

===================================== ============
Part                                  Height (um)
===================================== ============
Core edge to the lower macros (halo)  40.00
Lower counter memories                702.83
Halo                                  40.00
Middle strip                          121.42
Halo                                  40.00
Upper counter memories                702.83
Halo below the keep-out               40.00
Monitor keep-out (W / 4)              316.32
Core height                           2,003.40
===================================== ============

With a stack of C = 1,685.66 um (a middle strip of 120 um) and the area A
held, the width W would solve W\ :sup:`2` / 4 + C W = A, which gives
W = 2 (sqrt(C\ :sup:`2` + A) - C) = 1,250.25 um. The columns need more: four
counter memories (136.97 um each), two list memories (118.78 um), six halos
of 40 um and at least 80 um for each of the three channels make 1,265.44 um,
rounded up to the 0.48 um site grid as 1,265.76 um. The height is then the
larger of A / W = 1,973.74 um and C + W / 4 = 2,002.10 um, rounded up to the
3.78 um row grid as 2,003.40 um (530 rows), an aspect of 1.583. The 1.02 um
left by the rounding widens the middle strip. The pad ring needs 380 um
between the core and the die edge, which gives the die.

The utilization as synthesized is 52.2%, a little under 53%, because the
keep-out stack sets the height. The scan flops raise it to 55.3%, and the
tree and the repairs to about 59% on the routed layout. The floorplan script
stops with a message when a netlist's cells and macros as synthesized would
fill more than 56% of the fixed core, which leaves about 62% after scan and
repairs.

9.2 Columns
-----------

The core width is split into the columns below, from west to east across the
north half. Each macro width is rounded up to the 0.48 um site grid. Memory 1
of each west lane and the unit list, and the cell list and memory 0 of each
east lane, stand back to back without a halo. The wells of both macros reach
their back edges, and sign-off reads the two wells as different nets, so each
pair keeps at least 1.8 um between them (NW.b1). Rounded to the site grid,
this gives 2.23 um behind the counter memory and 2.18 um behind the cell list,
which the back-to-back columns below include. The rows cut for the halos
keep both gaps free of cells.

===================================== ============
Column                                Width (um)
===================================== ============
Lane 1 memory 0 (R90)                 137.28
Halo, lane 1 channel, halo            166.40
Lane 1 memory 1 (R270)                139.20
Unit list (R90)                       119.04
Halo, spine channel, halo             141.92
Cell list (R270)                      120.96
Lane 3 memory 0 (R90)                 137.28
Halo, lane 3 channel, halo            166.40
Lane 3 memory 1 (R270)                137.28
Core width                            1,265.76
===================================== ============

The 234.72 um left after macros, gaps and halos is shared 37%, 37% and 26%
among the two lane channels and the spine channel, which gives 86.40 um for
each lane channel and 61.92 um for the spine channel. The south half uses the
same columns for lanes 0 and 2, and the spine there holds no macro.

The macros' pins lie along one long edge. R90 turns that edge east and R270
turns it west, so the two memories of a lane face each other across the
lane channel and the two lists face each other across the spine. The lane
channels open onto the middle strip. The list memories (784.48 um tall)
stand on the middle strip like the upper counter memories and end
274.67 um below the north edge. Rows are cut 40 um around every macro.

9.3 Regions
-----------

The regions of the core are listed below with their height above the south
edge of the core.

====================== ======================= ===============================================
Region                 Height (um)             Contents
====================== ======================= ===============================================
South margin           0 to 40                 halos of the lower macros
Lower quadrants        40 to 782.83            lanes 0 and 2 and, in the spine, ``spi_slave``,
                                               ``regs``, ``mbist`` and the root clock gates
Middle strip           782.83 to 904.25        ``link_rx`` and ``record_fifo`` at the west end,
                                               ``distributor`` and ``merger`` in the centre,
                                               ``entry_fifo`` and ``link_tx`` at the east end
Upper quadrants        904.25 to 1,687.08      lanes 1 and 3, ``list_store`` and ``streamer``
                                               between the list memories
Monitor keep-out       1,687.08 to 2,003.40    nothing below TopMetal1, east 316.32 um
====================== ======================= ===============================================

The quadrants include the halos at both ends of their memories. The middle
strip is centred 844 um above the south edge, at 42% of the core height.
The south strip of the plan lies in the spine between lanes 0 and 2, next to
the south pads, since the lower memories reach down to the south halo. North
of lane 1 the upper-west quadrant has 316 um of rows beside the keep-out's
height, which lane 1 and the link logic can use.

9.4 Monitor keep-out
--------------------

The keep-out is a square of 316.32 um (a quarter of the core width, rounded
down to the site grid) in the north-east corner of the core. It carries a
placement blockage and routing blockages on Metal1 to Metal5. The rows are
shortened at its west edge, so no Metal1 rail enters it, and only the
TopMetal1 and TopMetal2 straps of the grid cross it.

9.5 Die and pad ring
--------------------

The margin from the core to the die edge is about 380 um on each side. It
holds the seal ring gap and the bond pads (140 um), the pads (180 um) and
60 um for the core ring and the pad connections. The core's corner is set
on the site and row grid at (379.68, 378.00) um, and the die is 2,026 by
2,762 um. Each side spreads its pads evenly in the order of the top module,
so no supply pad abuts another pad. The longest side, the west with 21 pads,
uses 1,680 um of the 2,122 um between its corner cells. The ``core_clk`` pad
stands above the spine channel.

9.6 Power grid
--------------

The grid is listed below.

======================= ========= ============ ==========================================
Layer                   Width     Pitch        Use
======================= ========= ============ ==========================================
TopMetal1 and TopMetal2 12 um     ring         core ring, strapped to the pads' core pins
TopMetal1 (vertical)    8 um      50 um        straps over the whole core
TopMetal2 (horizontal)  8 um      50 um        straps over the whole core
Metal1                  0.44 um   3.78 um      cell rails
Metal5 (counters)       6.0 um    17.68 um     over the counter memories' supply bars
Metal5 (lists)          5.1 um    11.24 um     over the list memories' supply bars
======================= ========= ============ ==========================================

The two rings stand 5 um apart, the kit's space beside a TopMetal2 line
wider than 5 um over a parallel run of more than 50 um (rule TM2.bR).
The upright macros' Metal4 supply bars run east to west. Each Metal5 strap
lies along the bars below it, is joined to them by Via4 and to the
TopMetal1 straps above. A counter memory's straps cover the bars of both
halves of its array. A list memory's straps lie on one half's bars and
meet the other half's by 0.19 um only, so release 1.4 widens them there to
5.37 um (section 13.2).

10. Verification
================

10.1 Reference model and cases
------------------------------

A reference model computes, for a configuration and a record stream, the
entries of every step and the core status counters. The model writes the
bench's cases (``make cases``). Each case holds the records with their idle
gaps, the values of ``LANE_EN``, ``THRESH`` and ``GEOM``, the expected
entries and the expected counters. Before a case is written, the generator
checks that it exercises its purpose, for instance that a pipeline without
forwarding would give other entries for ``forward``. The model has its own
unit tests (``make model-test``).

10.2 Bench runs
---------------

The testbench drives the input link, the SPI port and the resets of
``zuera`` and collects the output link. It compares the entries step by step
with the case and the counters with the model. Throughout every run it also
checks that ``lnk_out_clk`` follows ``lnk_in_clk``, that ``scan_out`` stays
low outside test mode and that ``spi_miso`` is low while ``spi_cs_n`` is
high. Runs are named by their ``+test`` argument, and ``resets`` and ``spi``
are run together. The runs are listed below.

===================== =======================================================================
Run                   What it shows
===================== =======================================================================
``workload``          The full-load workload (section 5.2) of 4,000 records gives the model's
                      entries and counters. The run reports the figures ``dropped_records``,
                      ``lost_entries`` and ``link_cycles_per_record``, whose limits are 0, 0
                      and 4.0.
``x4``                The x4 workload with lane 0 alone gives the model's entries and
                      counters.
``idle``              With all lanes enabled and no records, no beat leaves in 30 us, every
                      counter stays 0 and ``STATUS`` reads 0xF21.
``forward``           Hits on neighbouring bytes of the same counter words in consecutive
                      records are counted exactly (Zuera-RA interface, section 8.1).
``fold_interaction``  A fail under a folded SWD leaves its CSL count alone, the CSL folds
                      under other SWDs, and both units then filter.
``marker_order``      Every entry of a step leaves before its marker entry, and that before
                      the next step, for a step that opens with a fold, a short step queued
                      behind a backlog, a slow step and an empty one.
``overflow``          With more cell entries than the link carries, unit entries are exact,
                      cell entries arrive in order with gaps, and the lost counts add up in
                      the marker entries and ``LOST_CELLS``. Six markers behind a backlog then
                      give two skipped markers, reported by the next marker entry. A burst that
                      folds faster than the link drains lowers unit room: no fail bit may then
                      vanish (each is in a cell entry, under a listed unit or counted as lost),
                      and the structures held one short fold once room returns.
``long_step``         A slow step of 300 isolated fails sends all 300 cell entries before its
                      marker and loses none.
``stripe_saturation`` 320 fails on one side of one stripe stop its count at 254, and the
                      stripe does not fold.
``random``            3,000 records with lanes 0, 2 and 3, drawn thresholds and geometry, an
                      unmapped bank, noise in reserved fields and two markers back to back
                      give the model's entries, with all three kinds of fold.
``resets``            ``rst_n``, ``CTRL.CORE_RST``, ``CTRL.LINK_RST`` and ``spi_cs_n``, each in
                      mid-traffic, with an access right after each (Zuera-RA interface,
                      sections 8.11 to 8.14).
``spi``               Reset values, writes and reads of every register, read-only and
                      unlisted addresses, frames cut before bit 47, longer than 48 bits or
                      ended half a period after bit 47, and the link framing rules.
``bist``              BIST with records arriving (all counted in ``CLEAR_DROPS``, no entry),
                      its duration, a clean ``BIST_RESULT`` and the clear after it, then a
                      second BIST that empties a backlog of cell entries.
===================== =======================================================================

The sign-off command allows twelve runs, so two parts run behind others,
``lone_events`` after ``idle`` and ``unit_top`` after ``stripe_saturation``.
They are listed below.

===================== =======================================================================
Part                  What it shows
===================== =======================================================================
``lone_events``       A cell entry, a marker and the four unit entries of one record, each
                      with no later event, are counted before the next access. Each counter
                      is read first after its event, because any register access opens the
                      registers' gate and would count an event still held behind it.
``unit_top``          With T\ :sub:`swd` at 1, each of 8,193 records folds a fresh SWD in all
                      four lanes, with a clear after every 1,024 records. The 32,772 unit
                      entries arrive in order, and ``UNIT_ENTRIES`` and ``ENTRIES_SENT`` read
                      0x8004, so both 16-bit counters set their top bit and count past it.
                      The output link carries one entry per 80 ns, so this part alone
                      simulates 2.7 ms.
===================== =======================================================================

The sign-off command builds the bench from its ports alone, because its
netlist and mutant runs keep no RTL hierarchy. The project's simulator rule
(``make sim-NAME``) builds the same bench with probes bound into the RTL and
with a fault injector for the memories. The probes act in every run, and a
build without them prints that latency was not measured. They are listed
below.

===================== =======================================================================
Probe or run          What it shows
===================== =======================================================================
Latency               Every entry is written into its list at most ten core cycles after its
                      nibble record entered its lane (section 3.10). The count runs from the
                      ``core_clk`` edge that loads the nibble record into the lane's input
                      register to the edge at which the list memory takes the entry, and each
                      run prints the largest count. Contention means a full cell list, which
                      loses the cell entry, or BIST or a core reset, which discard entries in
                      flight. Such entries are left out. Nothing else delays a list write,
                      because the merger's writes take priority over the streamer's reads.
                      The RTL gives 7 for cell entries and for nibble 0, and 10 for the unit
                      entry of nibble 3.
Register gate         The registers' root gate opens only for an SPI request, a command
                      pulse, the cycles after a core reset, or an event of the same or the
                      previous cycle. A gate held open changes power and no value, so no port
                      shows it.
``bist_faults``       One read-data bit of one port is stuck in each memory in turn, on port A
                      or B by lane and memory so that every kind of result bit occurs.
                      ``BIST_RESULT`` must name that port alone in each of the ten BIST runs,
                      and a last BIST with the bits released reads 0. The run forces the
                      macros' pins by name, so it is not a sign-off run.
===================== =======================================================================

Each was seen to fail on a deliberately altered copy. A list store that
takes every write one cycle late gives 11 cycles for the unit entry of
nibble 3, and sign-off plants that copy as a fault of the project. A
register gate enable held high fails the gate probe in the ``idle`` run. A
wrong expected ``BIST_RESULT`` fails ``bist_faults`` on the RTL and on the
netlist.

Two more benches drive the chip at its ports and two drive single units.
The port bench is a sign-off bench of its own (``make port-tests`` runs it
at both lane counts and at 7.142 and 6.25 ns). The unit benches model the
spread of a register clear or of a copy's bits in the bench, which a
simulation without delays cannot show, and sweep it across the capture edge
(``make unit-fault-tests``). They are listed below.

===================== =======================================================================
Bench and run         What it shows
===================== =======================================================================
``stopped_clock``     With ``core_clk`` stopped low, two reads of ``ID`` return 0, two
                      ``THRESH`` writes leave only the first to be carried out when the clock
                      runs again, and reads and writes work normally after the restart
                      (Zuera-RA interface, section 4.2).
``bist_behind_clear`` A ``CMD.BIST_START`` taken 20 to 40 core cycles into the clear that
                      follows BIST reads 0xF26 (0x326 at two lanes) in the next frame, and
                      BIST runs once the clear ends (interface, section 8.8).
``tb_reset_order``    ``CTRL.CORE_RST`` set at 200 phases of a link period, with the head
                      register's clear spread over 1.5 ns after a 0.4 ns clock-to-output:
                      every entry leaves whole and was written, no link edge falls inside a
                      link-side clear, and each FIFO side enters reset in the order of
                      section 2.2. Seven runs then set and clear either soft reset with
                      ``lnk_in_clk`` stopped, stopped after one edge or at 500 kHz, and
                      behind a full record FIFO: no record is taken twice, never written or
                      in core reset, every soft reset resets the link side once the clock
                      runs, the entry FIFO is emptied, and traffic resumes.
``tb_link_copy``      205 link counter reads that time out while a late copy lands within
                      3 ns of the read's capture edge, with the copy's bits spread over
                      1.5 ns: each returns the last copy or the new one whole.
===================== =======================================================================

Each of the four fails on the RTL of releases 1.2 to 1.7. The port runs
read the stale ``STATUS`` (0xF21, 0x321) and 0xF22 (0x322). The reset order
bench sees 30 never-written entries and the copy bench 70 mixed reads. The
reset order bench's seven later runs fail on the first order of release
1.8's design, in which the requests followed the ``CTRL`` bits alone (design
review, M1 to M4).

10.3 Own checks
---------------

The checks below complete the bench and the sign-off command (``make
checks``). Each fails when its input is missing, and each was seen to fail
on a deliberately altered copy of its input.

====================== ==============================================================
Check                  What it shows
====================== ==============================================================
Floorplan              Utilization, outline, keep-out, pad sides, macro orientation,
                       chain lengths and signal layers of the placed or final design
                       (section 9)
Scan shift             A known pattern shifts through each of the four chains of the
                       netlist in test mode and leaves ``scan_out`` after exactly the
                       chain's length, so a scan flop whose enable is not on
                       ``scan_en`` fails it
Four-state             In a four-state simulation of the RTL no control output is
                       unknown once reset has acted, and the status registers read
                       known values
BIST on the netlist    The bench's ``bist`` and ``bist_faults`` runs pass on the netlist
                       at the functional clock with the kit's cell functions and memory
                       models, so BIST names each memory with a stuck read-data bit
Insertion delay        Insertion delay and skew per clock and per root-gate branch at
                       the slow corner, with the 5% late derate; ``core_clk`` at most
                       3.5 ns from its pad to its latest clock pin (section 8)
Power workloads        Standard-cell power of the full, x4 and idle workloads at the
                       typical and slow corners, with idle at most 15% and x4 at most
                       45% of full load at both (sections 5.2 and 5.3)
Unused-lane enables    No clock, enable, read or write pin of the memories of lanes 1
                       to 3 changes during the x4 run (section 5.1)
Capture timing         Setup at the slow corner and hold at the fast corner in test
                       mode with ``scan_en`` at 0 and ``core_clk`` at 40 ns, on each
                       corner's extracted wires (section 11.7)
====================== ==============================================================

The forwarded clock stop adds the checks below (``make clock-stop-tests``,
``make clock-stop-gates`` and the board power steps of ``make signoff``).

====================== ==============================================================
Check                  What it shows
====================== ==============================================================
Clock-stop bench       Eight runs, in the simulator and as the sign-off builds the
                       bench, check the rules of section 11 at the pins with a
                       receiver on the rising edges, and no phase at the pad under
                       half the link period; a probe of the state gate in the own
                       runs holds its clock off with the bit clear and on in scan
                       shift. The bench is a copy of the locked one that expects the
                       link resets one synchronizer later (section 2.2)
Clock-stop mutants     Every single mutant of ``out_clock_stop`` fails a run, or is
                       shown to change no output
Clock-stop netlist     The eight runs pass on the level's final netlist
Board power            Both supplies in the three workloads and an entry stream, with
                       the bit set and clear; the bit-clear runs of the power bench
                       give the locked bench's power
====================== ==============================================================

10.4 Mutants that survive
-------------------------

The sign-off command draws mutants from the RTL and runs the sign-off bench
on each. The default draw gave the figures below.

========= ======= ========== =============================== ======== =====
Draw      Scored  Caught     Replaced                        Survived Bar
========= ======= ========== =============================== ======== =====
All       30      29 (96.7%) 2 proved equivalent             1        85%
Control   20      20 (100%)  1 set aside (a RAM's idle pins) 0        70%
========= ======= ========== =============================== ======== =====

The ``UNIT_ENTRIES`` counter with bit 15 stuck at 0 in its increment fails
``unit_top``. A term of the registers' held events inverted, which leaves a
lone cell entry uncounted until the next access, fails ``lone_events``.
The one survivor is listed below with the reason that no sign-off run
reaches it.

============================================ ==================================================
Mutant                                       Reason
============================================ ==================================================
``scan_tail`` gate input inverted at pin A   Pin B, the chain end, is tied low in the RTL, so
(``test_mode``)                              the gate's output is 0 for either polarity of
                                             ``test_mode``, and no input can show the change.
                                             The prover leaves it open because it cuts the kit
                                             cell out. The scan shift check drives pin A high
                                             on the netlist, where pin B is the chain's end.
============================================ ==================================================

The release 1.2 configuration draws from the patched RTL, which moves the
draw. Its record run on the release 1.2 layout caught 28 of 30 (93.3%,
bar 85%) and 20 of 20 in control logic by the locked bench alone. Besides
the ``scan_tail`` mutant above, the test enable of the BIST word gate of
lane 0's counter memory 0 stuck at 1 survives: it holds that gate open,
which changes power and no value. The own clock-stop runs carry a probe on
the ports of every clock gate, which fails when a gate passes an edge with
its enable and test enable low. With exactly that mutant on
(``clock-stop-survivor``, on a copy in which each gate's cell pin has a net
of its own) it fails four of the eight clock-stop runs (``sparse``,
``backlog``, ``link_rst`` and ``bit_clear``); the other four enable no
lane. The own runs therefore catch it, and the locked bench alone does
not.
Mutants of the new unit are judged by the project's own mutation run on
the clock-stop bench (section 10.3), where none survives.

Release 1.8's RTL moves the draw again. On the four-lane chip and the grade
it leaves three survivors, the ``scan_tail`` mutant and two of the reset
order, and on the derivative also the BIST word gate's test enable and bit
3 of BIST's pass count, as on release 1.7. The two of the reset order are
listed below.

============================================ ==================================================
Mutant                                       Reason
============================================ ==================================================
Second stage of ``u_record_read_reset``      The record FIFO's read side then enters reset one
without its reset                            core cycle later under ``CTRL.LINK_RST``, while the
                                             distributor is held from the take, so no port shows
                                             it. The reset order bench holds that reset to the
                                             first core edge after the take and fails on it.
``record_read_reset`` stuck at 0 in the      The term is redundant while the read side's reset
distributor's hold                           asserts at once: on the edge where the request ends,
                                             that reset clears the head before the next edge, so
                                             the hold without the term lets nothing through.
============================================ ==================================================

A mutant that holds the registers' root gate open changes power and no
value. Only the register-gate probe of the own RTL runs fails on it, and the
sign-off command's mutant runs hold no probes, so such a mutant survives
when it is drawn.

The bench holds ``test_mode`` and ``scan_en`` low. A bench that drives them
makes the sign-off simulator keep the scan paths of the final netlist, and
every netlist run then took about 20 times longer.

11. Release 1.2: forwarded clock stop
=====================================

Release 1.2 adds ``CTRL.OUT_CLK_STOP``, a control bit that stops
``lnk_out_clk`` while the output link sends no entry. On the site board
``lnk_out_clk`` takes almost all of the I/O supply (Zuera-RA integration
notes, section 10), although the workloads send few entries. With the bit
at its reset value of 0 the chip behaves at its ports exactly as release
1.1. The change is built as an ECO on the release 1.1 layout (section 11.5),
and the RTL of release 1.1 is kept unchanged beside it.

11.1 Function
-------------

The bit is taken into the link domain through a two-stage synchronizer. The
forwarded clock leaves through an integrated clock gate whose enable comes
from a register on the link clock. The link logic itself keeps the free
running link clock, so nothing inside the chip wakes up or waits for the
gate, apart from the start of an entry after a stop (below).

The output link is *busy* in a link cycle when an entry waits in the entry
FIFO or ``lnk_out_valid`` is high. With the bit set, the gate stays open
while the link is busy and for four link cycles after it, then closes, and
``lnk_out_clk`` stops low. An entry that finds the gate closed opens it, and
the transmitter takes the entry two link cycles after the gate has opened.
Counted at the pad, the rules are as follows.

* The receiver captures each beat on the rising edge after the one that
  drives it (Zuera-RA interface, section 3.1).
* Preamble: after a stop, ``lnk_out_clk`` gives exactly two rising edges,
  one period apart, with ``lnk_out_valid`` low, ahead of the edge that
  captures the first beat. While the clock runs, an entry starts at once, as
  in release 1.1.
* Postamble: after the edge that captures the last beat of an entry,
  ``lnk_out_clk`` gives at least four more rising edges, at which
  ``lnk_out_valid`` is low unless another entry starts, before it stops.
  While the bit stays set and no entry follows, it gives exactly four.
* Every high phase at the pad is a whole high phase of ``lnk_in_clk``, and
  every low phase is at least a whole low phase, so the gate makes no pulse
  shorter than half the link period. A stopped clock is low.
* An entry that starts after a stop leaves two link cycles later than in
  release 1.1. Back-to-back entries and entries that start while the clock
  runs are not delayed.

11.2 Changes of the bit and resets
----------------------------------

The cases below state the outcome wherever the bit or a reset meets an
entry.

==================================== ===========================================================
Case                                 Outcome
==================================== ===========================================================
Bit set during an entry or its       The entry and its postamble run to the end with the clock
postamble                            running; the clock then stops
Bit set while the link is idle       The last edge at the pad comes four link cycles after the
                                     synchronizer's second stage takes the bit, which is five to
                                     seven link periods after the write is taken in the core
Bit cleared while the clock is       The clock starts on the second rising edge after the second
stopped                              stage takes the clear and then runs, as in release 1.1
Bit cleared during an entry          No change at the pins; the clock keeps running
Bit cleared during the postamble     No change at the pins, except that a clear reaching the
                                     second stage at the edge where the gate closes leaves one
                                     missing edge before the clock runs again
``rst_n`` low, in mid-entry or not   The entry is cut off as in release 1.1, the clock starts on
                                     the second rising edge after the reset asserts (the third
                                     at most) and runs during the reset, and the bit returns to 0
``CTRL.LINK_RST``, in mid-entry or   The entry is cut off and the clock runs during the reset as
not                                  for ``rst_n``; the bit keeps the value written with
                                     ``LINK_RST``; once the link domain has left reset (the
                                     fourth or fifth rising edge of ``lnk_in_clk`` after the
                                     request ends, section 2.2) the clock gives exactly six rising
                                     edges and then stops if the bit is set and no entry waits
``CTRL.CORE_RST``                    An entry in the transmitter, including one that it takes
                                     before the entry FIFO's link side enters reset, is sent to
                                     its last beat with its postamble; the gate is not reset, so
                                     the clock then stops if the bit is set, since the entry
                                     FIFO stays empty
First entry after ``rst_n`` or       The clock has run through the reset, so an entry that waits
``CTRL.LINK_RST``                    within five link cycles of the release starts at once; a
                                     later one gets the preamble
First entry after ``CTRL.CORE_RST``  The clock may have stopped during the reset, so the entry
                                     gets the preamble
==================================== ===========================================================

``CTRL`` is written whole, so a soft reset written as in release 1.1
(``LINK_RST`` alone, then 0) clears ``OUT_CLK_STOP``. A host that uses the
bit writes the soft resets with it (0x6 then 0x4, or 0x5 then 0x4).

Memory BIST, counter clears and configuration send no entries, so the clock
stays stopped during them when the bit is set. The gate takes ``scan_en`` on
its test enable like every other gate, so in scan shift ``lnk_out_clk``
carries ``core_clk`` through the clock multiplexer as in release 1.1. In
capture the gate follows its enable register, which is then a scan
register like the others, so a test pattern can observe it at the pad.

A host tells release 1.2 from release 1.1 by writing ``CTRL.OUT_CLK_STOP``
and reading it back, because reserved bits of ``CTRL`` read 0 on release 1.1.

11.3 Logic
----------

The unit ``out_clock_stop`` sits in the link domain beside the transmitter
and holds four registers, the output gate and a state gate.

==================== ======= =============================================================
Register             Reset   Next value on each rising edge of the link clock
==================== ======= =============================================================
``stop`` (2 stages)  0       ``CTRL.OUT_CLK_STOP``, synchronized
``idle_count[1:0]``  0       0 while busy or the bit is clear, else one more, holding at 3
``clock_on``         none    1 while busy, the bit is clear or ``idle_count`` is under 3
``start_ready``      none    the next ``clock_on`` and the present one
==================== ======= =============================================================

The synchronizer and ``idle_count`` are reset by the link reset. The gate's
enable is ``clock_on``, so a change of ``clock_on`` at a rising edge shows at
the pad from the next rising edge on. The transmitter sees an entry waiting
only while ``start_ready`` is 1, so its first beat is driven on an edge that
the gate passes and is captured on the next. With the bit clear,
``clock_on`` and ``start_ready`` are 1 in every cycle and the transmitter
behaves as in release 1.1.

``idle_count``, ``clock_on`` and ``start_ready`` run on a clock of their
own from a second gate, whose enable is the link reset, ``stop``, a
``start_ready`` of 0 or an ``idle_count`` other than 0. With the bit clear
the three settle at ``start_ready`` and ``clock_on`` 1 and ``idle_count`` 0,
where their next values equal their present ones, so the state gate closes
without changing any value, and only the synchronizer and the two gates
stay on the free-running link clock. This keeps the bit's cost at idle with
the bit clear small (section 11.6). The gate is open in reset, so both
registers without a reset take known values at power-up, in simulation with
the kit's cell models as well.

``clock_on`` and ``start_ready`` have no asynchronous reset. An asynchronous
set of ``clock_on`` that lands in the gate latch's setup and hold window at
a rising edge of the link clock would let the latch open late and cut the
pad's high phase short. The reset clears ``idle_count`` instead, so both
registers load 1 on the next rising edge, and a late value of ``clock_on``
has a whole period to settle before the latch closes. A reset that asserts
while the state gate is closed opens it asynchronously, which can clip the
state clock's first pulse; the state registers then load the values that
they hold already or, at the end of a postamble, either value, as they would
without the gate, and settle while the link clock is high, before the
output gate's latch opens. The one difference
from release 1.1 with the bit clear follows from this: at power-up,
``clock_on`` holds no defined value until the first rising edge of the link
clock, so the first pulse of ``lnk_out_clk`` after the supplies come up may
be missing. From the second rising edge on, the ports follow release 1.1
exactly.

11.4 Timing
-----------

The gate adds its delay to the forwarded clock's path, which moves the
output link's setup in its favour and its hold against it by the same
amount. Release 1.1 had 0.113 ns of output hold at the fast corner, and the
gate's delay at the fast corner, about 0.15 to 0.19 ns with its slower edge
into the pad, takes every output under the 0.05 ns aim. The ECO stage
therefore adds delay cells on the data outputs, about 0.14 ns each, which
the setup margin of about 2 ns pays for. ``clock_on`` reaches the gate's latch within one
link period. ``CTRL.OUT_CLK_STOP`` crosses into the link domain under the
same bound as the other core-to-link crossings (section 7).

11.5 Build
----------

The RTL of release 1.1 stays as it is, and ``make signoff`` still builds
release 1.1 to the same final DEF. The change is a patch under ``eco/``,
which the build applies to a copy of the RTL in the build folder. The ECO
stages start from the release 1.1 final database and run by script:

1. Synthesis of the patched RTL with the release 1.1 settings.
2. The logic patch is found by comparing the two netlists. Registers,
   clock gates, pads and memories keep their names in both, and every net
   of both gets a signature from 16,384 random patterns of those cells'
   outputs. A register or gate of the new netlist that the release 1.1
   netlist lacks is added. An input of a release 1.1 register, gate or pad
   whose signature changed is mended in the first of these ways that
   matches: a new register joined to a release 1.1 net at some of its loads
   through one cell, one cell at the input on its old net and one other
   net, or a copy of the new netlist's cone that stops at every net whose
   signature the release 1.1 netlist already carries. The new cells get an
   ``eco_`` prefix. Equivalence of the final netlist with the new netlist
   proves the patch.
3. The new cells are placed in free rows with every release 1.1 cell
   locked. The unit's six registers and its gate stand beside the
   transmitter and the east pads, clocked from the link clock's nearest
   leaf net. ``CTRL.OUT_CLK_STOP`` stands beside ``CTRL.LINK_RST`` on the
   same gated register clock and reset. The new registers are scan flops,
   stitched so that the four chains stay equal within one register (1,339
   and 1,340 flops) and no chain ends on the synchronizer's first stage.
4. Timing is repaired only where the change needs it, the touched nets are
   routed again, and antennas, fill, seal ring, GDS and the hand-off views
   follow as in release 1.1.

The crossing of ``CTRL.OUT_CLK_STOP`` into the link domain is bounded by a
constraint file of release 1.2 read after the functional constraints, since
those of release 1.1 name only cells that exist in release 1.1. The sign-off
configuration of release 1.2 includes the same limits and a
``[frozen]`` table against the release 1.1 database, which keeps the pins,
their order, the outline, the placement and the clock trees. The unit's
gates and registers, the control bit and the leaf buffer that now clocks
the output gate are its exceptions.

11.6 Power with the bit clear
-----------------------------

With the bit clear, the output gate, the synchronizer and the state gate
run on the free-running link clock in every workload, so the idle figure,
the smallest, moves most. The ECO places the unit beside the leaf buffer
that drove the ``lnk_out_clk`` pad in release 1.1, which now drives only the
unit's clock pins and is sized down to the smallest clock buffer that keeps
their slew under 0.12 ns. The state gate hangs on the net one buffer
above that leaf and drives its four registers, which stand beside it,
directly, so that they come no later than the tree's leaves. Patch cells
that read a net with a buffer tree, such as ``scan_en``, take the copy
whose driver stands nearest.

11.7 Test-mode capture
----------------------

In test mode every register runs on ``core_clk``, and the link registers
are clocked about 0.35 ns after the core registers. Capture (``test_mode``
= 1, ``scan_en`` = 0, ``core_clk`` at 40 ns) is not a sign-off mode. It is
timed by an own run for hold at the fast corner and setup at the slow
corner, on the release 1.1 and release 1.2 layouts.

12. Two-lane derivative
=======================

The derivative ``zuera_two_lane`` is a second product built from the same
RTL with two lanes. Lane *i* serves nibbles 2\ *i* and 2\ *i*\ +1 at the
full record rate, with each of its two counter memories split between its
nibbles. Ports, pads, pad sides and pin order, the interface, the register
map, the link formats, the SPI frame and ``CTRL.OUT_CLK_STOP`` are those of
release 1.2, and ``ID`` reads 0x5A52_0002. This section gives the plan of
the level as the RTL builds it at ``LANES`` = 2.

12.1 Level and build
--------------------

The level's top module is ``zuera``, whose parameter ``LANES`` takes its
default from the define ``ZUERA_LANES`` (4 when the define is not given).
The level's design file sets the define to 2. A define is used because the
sign-off command builds the level's bench and netlists from that file,
which can give defines but no parameter values, and because a wrapper with
a top of its own would move every instance path. With the define the top
stays ``zuera`` and the paths stay those of the four-lane chip
(``u_core.g_lane[0].u_lane`` and ``u_core.g_lane[1].u_lane``, with the same
memory instances below them), so constraints and own checks that name
instances read the same names in both levels. The latency probe of section
10.2 follows one nibble per lane and does not apply at two lanes, so the
level has a probe of its own (section 12.4). The four-lane netlist is
unchanged by the define.

The level synthesizes the RTL of release 1.2, which is the RTL with the
release 1.2 patch applied in the build folder (section 11.5). The unit
``out_clock_stop`` and ``CTRL.OUT_CLK_STOP`` are therefore ordinary RTL of
this build and are synthesized, placed and routed with the rest of the
core. The function of sections 11.1 to 11.3 holds as written, and the
timing aims of section 11.4 apply to the level's own layout. The ECO steps
of section 11.5 and the placement of section 11.6, which fit the new cells
into the release 1.1 layout, do not apply, and the level has no frozen
table. Release 1.2's constraint file is read after the functional
constraints, as for release 1.2.

The level differs from the four-lane chip in the points below.

======================== ================================ ================================
Item                     Four lanes                       Two lanes
======================== ================================ ================================
Lanes                    4, lane *i* serves nibble *i*    2, lane *i* serves nibbles 2\ *i*
                                                          and 2\ *i*\ +1
Counter memories         8 (256x32, two-port)             4 (256x32, two-port)
Macros                   10                               6 (with the two 256x64 lists)
``ID``                   0x5A52_0004                      0x5A52_0002
``LANE_EN``              bits 3 to 0                      bits 1 and 0, bits 3 and 2 read 0
Counts per nibble        1,024 SWD, 768 CSL, 128 stripes  512 SWD, 384 CSL, 64 stripes
``BIST_RESULT``          bits 0 to 17                     bits 0 to 7, 16 and 17
BIST run                 23,058 core cycles               12,810 core cycles
Unit and cell writes     phases 1 to 4, cell in phase 1   phases 2 to 5, cell in phase 3
Longest list latency     10 cycles (unit, nibble 3)       10 cycles (unit, nibble 2)
======================== ================================ ================================

The plan for two lanes was 23,000 cells, and the level's limits set the
ceiling at 46,000. The first synthesis of the level at the slow corner, on
the RTL of commit 24437e1, gave 11,591 cells, the 64 pads and six macros
included, of which 3,856 are registers. The count is taken before the scan
flops, the clock tree and the repair cells. The level is about half its
plan and a quarter of its ceiling, and this count replaces the plan's
figure.

Every target of the four-lane chip holds for the level unchanged. They are
listed below.

=========================== ========================================================
Target                      Limit
=========================== ========================================================
Record rate                 one record per 4 link cycles, none dropped or lost
Latency                     lane input to list write at most 10 core cycles
Idle power                  at most 15% of full-load standard-cell power, typical
                            and slow
x4 power                    at most 45% of full-load standard-cell power, typical
                            and slow
Insertion delay             at most 3.5 ns
Static IR drop              at most 1.6% at full-load power
Core                        53% starting utilization, about 3:2 taller than wide
Monitor keep-out            north-east square, a quarter of the core width
=========================== ========================================================

12.2 Lane pipeline with two nibbles per lane
--------------------------------------------

The distributor takes a record in cycle *T*. Lane *i*'s input register holds
nibble 2\ *i* in cycle *T*\ +1 and nibble 2\ *i*\ +1 in cycle *T*\ +3, each
only when the lane is active and the nibble's mask is not zero. The odd
nibble record keeps its slot two cycles behind the even one even when the
even one is absent, and never moves up. Its bank, row and column stay in
the distributor's address registers until the next take, and its mask is
held two cycles in a register of its own. Each nibble record then runs the
pipeline of section 3.5 from its own cycle 0, with bit 7 of every word
address set to the nibble's low bit.

Records arrive at most every four cycles, so a lane is offered a nibble
record at most every two cycles, which is the rate the pipeline of section
3.5 takes. At that spacing the ports of counter memory 1 are busy in every
cycle, as listed below for two records A and B taken in cycles *T* and
*T*\ +4. Memory 0 reads and writes in every second cycle.

========= =============== ========================== ==========================
Cycle     Lane input      Memory 1, port B (read)    Memory 1, port A (write)
========= =============== ========================== ==========================
*T*\ +1   A, nibble 0
*T*\ +2                   CSL word, A nibble 0
*T*\ +3   A, nibble 1     stripe word, A nibble 0
*T*\ +4                   CSL word, A nibble 1
*T*\ +5   B, nibble 0     stripe word, A nibble 1
*T*\ +6                   CSL word, B nibble 0       CSL word, A nibble 0
*T*\ +7   B, nibble 1     stripe word, B nibble 0    stripe word, A nibble 0
*T*\ +8                   CSL word, B nibble 1       CSL word, A nibble 1
*T*\ +9                   stripe word, B nibble 1    stripe word, A nibble 1
========= =============== ========================== ==========================

The table shows lane 0. Lane 1 runs nibbles 2 and 3 in the same cycles.

A nibble record reads its words before the writes of the two nibble records
ahead of it in its lane have reached the memory, and the forwarding history
holds exactly those two (section 3.5). When both nibbles of the lane fail
in every record, they are the other nibble's record directly ahead and the
same nibble's record of the previous record. The other nibble's words lie
in the other half of each memory, so their addresses differ in bit 7 and
never match. Only the same nibble's previous record can forward, which it
does whenever it wrote the same word. With one nibble live, both entries
are of that nibble and the newer match is taken, as at four lanes. Either
way, back-to-back hits on one counter word count as in section 8.1 of the
Zuera-RA interface. The two nibble records of one record never read or
write a common word, and nothing forwards between them.

The counts are per nibble, as they are at four lanes. A structure folded by
nibble 0 holds 255 in nibble 0's half only. A later fail of nibble 1 under
the same SWD, CSL or stripe reads nibble 1's own count of it in the other
half, so it is not filtered and sees nothing of the fold. It adds to its
own count, and when that reaches its threshold it folds the structure for
nibble 1 with a unit entry of its own. Every nibble is thus decided as if
it had a lane of its own, and a record whose structures lie within the
limits of section 12.7 gives the same entries at two lanes as at four while
unit room is high and the cell list has room. Under list pressure the two
can differ, because the odd nibbles decide two cycles later and the cell
entry is written in phase 3 rather than phase 1 (section 12.3). A slot
freed in between can keep a cell entry that four lanes lose, and unit room
falling in between can hold an odd nibble one short of the fold that four
lanes make. The ``overflow`` run checks the fail bits by conservation at
either lane count.

A clear or BIST starts only when the lanes are idle, which at two lanes
includes a pending odd nibble record and its writes. The first clear write
comes one cycle after the stripe write of the last odd nibble record at the
earliest.

12.3 Throughput
---------------

The input link brings at most one record every four link cycles (40 ns),
which is 5.6 core cycles on average. After the crossing, two records can
reach the distributor as little as four core cycles apart. With both
nibbles of both lanes failing, each lane takes two nibble records per
record, one every two cycles, so a lane needs four cycles per record, the
same as the distributor's pace. The budget per record is listed below.

========================= ============================ ==================== ==============
Stage                     Work per record              Least spacing        Use at 5.6
                                                                            cycles
========================= ============================ ==================== ==============
Distributor               one take                     4 cycles             71%
Lane                      two nibble records           2 cycles each        71%
Memory 1, each port       four accesses                1 cycle each         71%
Memory 0, each port       two accesses                 1 cycle each         36%
Merger                    phases 0 to 5, at most four  4 cycles per record  71%
                          unit entries and one cell
                          entry
Output link               one entry per two records    80 ns per entry      as section 3.9
========================= ============================ ==================== ==============

No stage can be offered more than it takes, so no stage stalls and nothing
in the core queues. The odd nibble record waits its two cycles in
registers of the distributor, not in a FIFO. The record FIFO of eight
records absorbs the crossing. The distributor takes a record every four
core cycles (28.6 ns) while records come at least 40 ns apart, so a record
waits at most three cycles for the distributor and the FIFO holds at most
two records. During a clear or BIST records are taken and discarded at the
same pace, so the FIFO does not fill then either.

The merger's schedule is set by ``UNIT_PHASE``, ``CELL_PHASE`` and
``ODD_PHASE``, which are 2, 3 and 2 at two lanes (1, 1 and 0 at four).
Phase 0 is the cycle in which the descriptor and the even nibbles' results
arrive, *T*\ +6 for a record taken in cycle *T*. The phases of one record
are listed below.

========= ============================================ ==========================
Phase     Two lanes                                    Four lanes
========= ============================================ ==========================
0         descriptor, results of nibbles 0 and 2       descriptor, all results
1                                                      cell or marker entry,
                                                       unit entry of nibble 0
2         results of nibbles 1 and 3, unit entry of    unit entry of nibble 1
          nibble 0
3         cell or marker entry, unit entry of nibble 1 unit entry of nibble 2
4         unit entry of nibble 2                       unit entry of nibble 3
5         unit entry of nibble 3
========= ============================================ ==========================

With records four cycles apart, phase 4 of one record is phase 0 of the
next. The next record's slots for nibbles 0 and 2 are loaded at the end of
that cycle, after the unit entry of nibble 2 has read its slot, and its
unit entries start in its phase 2, the first record's phase 6. Each list is therefore written at most once per cycle,
and the entries of two records never interleave.

12.4 Latency
------------

The latency is counted as in section 10.2, from the edge that loads a
nibble record into its lane's input register to the edge at which the list
memory takes its entry. The counts below follow from the phases of section
12.3 for a record taken in cycle *T*, whose even nibble records are loaded
at the end of cycle *T* and its odd ones at the end of cycle *T*\ +2.

============================= ======= ======================== ========================
Entry                         Phase   Cycles from the record's Cycles from its own
                                      even nibble records      nibble record
============================= ======= ======================== ========================
Unit entry, nibble 0          2       8                        8
Unit entry, nibble 1          3       9                        7
Unit entry, nibble 2          4       10                       10
Unit entry, nibble 3          5       11                       9
Cell entry                    3       9                        9 for nibbles 0 and 2,
                                                               7 for nibbles 1 and 3
============================= ======= ======================== ========================

The longest count from a nibble record's own entry is 10 cycles, for the
unit entry of nibble 2, so the target of 10 core cycles holds with no cycle
to spare. Counted from the first nibble record of the record, the unit
entry of nibble 3 would take 11 cycles, but the target counts from the
nibble record that the entry belongs to.

The level's own latency probe (``tests/two_lane/latency_probe.sv``) is
bound into ``zuera_core``. It follows each lane's even and odd nibble
records in order to their entries and counts as in section 10.2. The run
``two-lane-probes`` binds it into the bench runs ``workload``, ``x4``,
``random``, ``fold_interaction`` and ``nibble_fold``, and passes only when
every run passes and measures at least one entry. On the RTL of commit
66f21ad the longest count was 10 cycles, for the unit entry of nibble 2,
with 8, 7 and 9 for nibbles 0, 1 and 3 and 9 for cell entries. The level's
sign-off configuration plants a list store that takes every write one cycle
late as a fault, which gives 11 cycles for the unit entry of nibble 2 and
fails the ``workload`` run with the probe bound in.

12.5 Unit room and the merger
-----------------------------

The unit room flag works as in section 3.7 and goes low when fewer than 32
slots of the unit list are free. A lane decides a fold in cycle 4 of its
nibble record, *T*\ +5 for the even nibbles and *T*\ +7 for the odd ones,
on a flag that counts the list's writes up to two cycles before. With
records four cycles apart and every nibble folding, at most six unit
entries have been decided but are not yet counted by the flag (four of one
record and two of the other), so a folded unit always finds a slot and unit
entries are never lost.

At four lanes the merger starts its phases only for a record whose results
bring residual bits, a fold or a marker, which it knows in phase 0. At two
lanes the odd nibbles' results arrive in phase 2, after that decision, so
each descriptor carries a bit that is set when the record has a live odd
nibble (nibble 1 or 3). The merger starts its phases for a marker, for a
phase 0 result with residual bits or a fold, or for that bit. A record that
starts no phases yields no entry, and the slots keep the last record's
words, which no phase reads. A record that starts runs the phases of section
12.3, so the latency of section 12.4 and the order of entries and markers
hold as given. In full load every record has live odd nibbles, so the root
gate of the merger and the lists opens for six cycles per record whether the
record yields an entry or not. In x4 it opens only for a record whose nibble
0 yields an entry (section 12.9). A marker entry is written in phase 3,
after the last unit entry of the record before (its phase 5 falls at the
latest in the marker's phase 1) and before the first entry of the record
after (at the earliest in the marker's phase 6), so a marker never meets
another write.

12.6 BIST
---------

BIST runs March C- as in section 4. It tests port A and then port B of
both counter memories of lane 0, then of lane 1, and then both list
memories together, one pass each. The list pass is the same as at four
lanes and draws more core supply current than full load (section 4).
Each pass covers all 256 words of its macros, both nibbles' halves
included. Each pass takes 2,562 cycles, so the five passes take 12,810 core
cycles (91.5 us), against 23,058 cycles (165 us) for the nine passes at
four lanes. The lanes enabled in ``LANE_EN`` are then cleared as in section
3.6.

The bits of ``BIST_RESULT`` at two lanes are listed below.

============ ====================================================
Bits         Meaning at two lanes
============ ====================================================
0 to 3       lane 0: memory 0 port A, memory 0 port B, memory 1
             port A, memory 1 port B
4 to 7       lane 1, in the same order
8 to 15      read 0 (no lanes 2 and 3)
16           unit list
17           cell list
============ ====================================================

``STATUS.BIST_FAIL`` is the OR of these bits.

12.7 Geometry limits
--------------------

Each nibble owns one half of each of its lane's memories, selected by bit 7
of the word address. The counts of one nibble fit as listed below.

============ ============= ==================================== ================
Structure    Per nibble    Words of the nibble's half           First unmapped
                                                                index
============ ============= ==================================== ================
SWD          512           memory 0, words 0 to 127             512
CSL          384           memory 1, words 0 to 95              384
Stripe       64            memory 1, words 96 to 127            64
============ ============= ==================================== ================

The mapper compares each index with its limit, so a nibble record with
swd of 512 or more, csl of 384 or more or stripe of 64 or more is unmapped
as in section 3.2. It reads and writes no counter, its bits are residual,
and it counts in ``UNMAPPED``. The compare is needed because the word
address takes only bits 8 to 2 of the index. Without it, SWD 512 would land
on the word of SWDs 0 to 3 of the same nibble, CSL 384 on word 96, which
holds stripes 0 and 1, and stripe 64 on stripe 0.

A 16-bank part fits only with ``SWD_BANK_POS`` at most 5, ``CSL_BANK_POS``
at most 4 and ``STRIPE_BANK_POS`` at most 2, which is 32 SWDs, 16 CSLs and 4
stripes per bank. ``GEOM`` therefore resets to 0x0046_2F5D at two lanes,
against 0x0055_3F6C at four. The fields of both values are listed below.

================= =========== ========== ====================================
Field             Four lanes  Two lanes  Effect at two lanes
================= =========== ========== ====================================
SWD_ROW_SHIFT     12          13         one SWD per 8,192 rows
SWD_BANK_POS      6           5          32 SWDs per bank
MAT_SHIFT         15          15         mats 0 to 7 of 32,768 rows each
STRIPE_BANK_POS   3           2          4 stripes per bank
CSL_COL_SHIFT     5           6          one CSL per 64 columns
CSL_BANK_POS      5           4          16 CSLs per bank
================= =========== ========== ====================================

Bank *b* is mapped onto SWDs 32\ *b* to 32\ *b*\ +31, CSLs 16\ *b* to
16\ *b*\ +15 and stripes 4\ *b* to 4\ *b*\ +3, so the highest indices are
SWD 511, CSL 255 and stripe 63, and CSLs 256 to 383 are left unused. Row bits
17 to 13 and column bits 9 to 6 fill the SWD and CSL fields exactly, so no
two SWDs or CSLs of a bank share a count. The mat has three bits, because
``MAT_SHIFT`` can be at most 15, and the stripe keeps two of them. Mats *m*
and *m*\ +4 of a bank therefore share a stripe count, and side 1 of mats 3
and 7 wraps to the bank's first stripe, as side 1 of mat 7 does at four
lanes. The workloads of section 5.2 stay in bank 0.

With the four-lane value, banks 0 to 7 alone would be mapped at two lanes.
Full load in banks 8 to 15 would then give a cell entry of mask 0xFFFF for
every record, twice what the output link carries, and the cell list would
lose about half of them. The two-lane bench sends full load across the
boundary of banks 7 and 8 with ``THRESH`` and ``GEOM`` at their reset values
(case ``bank_boundary``, 3,072 records from the last row of bank 7) and
requires no lost entry and no unmapped nibble record. On commit aa503f1 the
run gives 8 unit and 2 cell entries, as the model does. With the four-lane
value put back in a copy of the RTL, the same run counted 8,192 unmapped
nibble records and 764 lost cell entries.

12.8 Lane enables
-----------------

``LANE_EN`` keeps bits 1 and 0 of a write and stores bits 3 and 2 as 0, so
they read 0 whatever was written (Zuera-RA interface, section 5.2). Bit *i*
enables lane *i*, and with it nibbles 2\ *i* and 2\ *i*\ +1, so the nibbles
of one lane are enabled together. A write of 0xF enables both lanes and
starts the clear of both. ``LANE_EN`` is written whole, so a write of 0xC
disables both lanes as a write of 0 does. ``STATUS`` bits 11 and 10 read 0.

12.9 Clock gating and memory enables
------------------------------------

The gates are those of section 5.1, one set per lane, and none is per
nibble. Each lane has its root gate, the leaf gates of its mapper result,
its modify stage and its result, and in each counter memory a gate for
each port and for each register group of section 3.5. Both nibbles of a
lane pass through the same gates, and the nibble shows at the memories
only as bit 7 of the address. Each port's clock, ``MEN``, ``REN`` and
``WEN`` are active only in cycles with an access, as at four lanes.

In the x4 workload (mask 0x000F, ``LANE_EN`` 0x1) lane 1 is inactive. Its
root gate stays closed, and its two memories see no clock edge and no
change of an enable, read or write pin. Lane 0 receives only nibble 0
records. A nibble record is formed only for a nonzero mask, so no nibble 1
record is formed and lane 0's memories are addressed in their lower halves
alone.

The shared path gates two units by the odd nibble. The distributor runs the
odd nibble's two-cycle delay only for a record with a live odd nibble, and
its lane nibble and mask registers are behind a leaf gate that opens for a
take and for an odd nibble load. The merger starts its phases on work as
section 12.5 gives. In x4 no odd nibble is live, so the distributor's root
gate opens for two cycles per record, as at four lanes, and the root gate of
the merger and the lists stays closed unless nibble 0 yields an entry.
Synthesis of the level puts 10 of the distributor's registers on its root
clock and 10 behind the new leaf gate, where 20 were on the root clock
before.

The open cycles of the two root gates were counted by a monitor of their
enables, added to simulations of the level's bench in its cases ``x4`` and
``workload`` (full load). Each case sends 4,000 records, and the count runs
for 27,411 core cycles from the first record taken to the end of the run.
The counts are listed below for the RTL before the two gates (commit
5999f4d) and with them (commit d3e05ac).

======================== ============ ============ ============ ============
Count                    x4, before   x4, after    Full, before Full, after
======================== ============ ============ ============ ============
Distributor              12,001       8,001        16,001       16,001
Merger and lists         22,409       18           22,409       22,409
List writes              3            3            6            6
======================== ============ ============ ============ ============

The distributor's gate opens for 3.0 cycles per record in x4 before and 2.0
after, and for 4.0 in full load in both. The merger's gate was open in
every cycle while x4 records arrived and is now open for the six phases of
each of the three records that yield an entry. The bench passes in both
cases with both RTL versions. A unit-level bench of the distributor, both
lanes and the merger ran 86,000 records and markers (x4, full load and
random traffic with all four nibbles folding, full lists and unit room
going low and high), and its list writes were the same, cycle for cycle,
with and without the gates. Neither the monitor nor the unit-level bench
is kept in the repository.

A lane that turns inactive in mid-traffic completes the nibble records
taken before. At two lanes the odd nibble record of a record taken in the
last active cycle writes its memories in the eighth and ninth cycles of the
inactive stretch, against the sixth and seventh at four lanes, and the last
change of its memory pins comes in the tenth cycle, against the eighth. The
lane's assertions that an inactive lane's memories stay quiet therefore
start in the eleventh cycle of the stretch at two lanes and in the ninth at
four lanes.

12.10 Power estimate
--------------------

The level has no layout yet, so its power is estimated from the unit
figures of release 1.1 (section 5.4, layout of commit ea8c16a). The
figures below are estimates of standard-cell power and rest on the
assumptions listed.

* A lane's root gate is open in every cycle of full load and x4 at both
  lane counts, since a nibble record keeps it open for seven cycles and
  records come every 5.6 cycles. A lane's power then splits into a part
  paid every open cycle (the branch above its 18 leaf gates, their clock
  pins and the 29 registers on the root clock) and a part per nibble
  record (540 register loads behind leaf gates, their branches and the
  datapath).
* Full load less x4 in section 5.3 gives about 0.5 mW of clock tree,
  0.37 mW of registers, 0.05 mW of gates and 0.1 mW of logic for each of
  lanes 1 to 3 at the slow corner. With 45% of the tree taken to lie above
  the leaf gates, and 29 of every 125 register clocks on the root clock, the
  open-cycle part is 0.33 mW per lane (0.28 to 0.38 mW) and the rest,
  0.67 mW, is paid per nibble record.
* Full load at two lanes does the four lanes' nibble records in two lanes,
  so it loses the open-cycle part and the leakage of two lanes. In x4
  lane 0 takes one nibble record per record as before. Lane 1 draws what
  each of lanes 1 to 3 drew in x4, and both lanes at idle what they drew
  there.
* The shared path is kept whole, 1.35 mW of the 2.33 mW of release 1.1's
  x4 at the slow corner, apart from the two changes below. A smaller core
  may shorten the trunk and the link trees, which is not counted.
* The distributor's root clock opens for four cycles per record in full load
  and two in x4, against two at four lanes, and clocks 10 registers, against
  8. Its leaf gate for the lane nibble and mask, with 10 registers, opens
  twice per record in full load and once in x4 (section 12.9). That is 60
  register clocks per record in full load and 30 in x4, against 16. Taken
  per register clock after release 1.1's distributor, this adds about 0.05
  mW in full load and 0.01 mW in x4.
* The merger's and lists' root gate opens for every record in full load
  (section 12.5), where release 1.1 opened it almost never. Its open-cycle
  part, 28 registers and 15 leaf gates, is taken as 0.30 mW (0.20 to
  0.35 mW) after a lane's, and its record and slot registers as 0.16 mW. In
  x4 it opens for 18 of 27,411 cycles (section 12.9) and is taken as zero.
* Release 1.2's unit adds about 0.009 mW at the typical corner (8.6 uW
  measured at idle on release 1.2) and is taken as 0.007 mW at the slow
  corner in every workload.
* Typical figures take each workload's ratio of typical to slow dynamic
  power in release 1.1 (1.26 for full load and x4, 1.27 for idle), with
  0.020 mW of leakage at the slow corner and 0.004 mW at the typical one.

The estimate at the slow corner is listed below in mW, next to release 1.1.

==================== ======== ======== ======== ======== ======== ========
Figures              Release 1.1                Two lanes (estimate)
-------------------- -------------------------- --------------------------
Unit                 Full     x4       Idle     Full     x4       Idle
==================== ======== ======== ======== ======== ======== ========
Lanes                4.010    0.976    0.031    3.341    0.955    0.014
Link                 0.758    0.666    0.144    0.758    0.666    0.144
Clock trunk          0.310    0.310    0.310    0.310    0.310    0.310
Distributor          0.276    0.255    0.004    0.324    0.268    0.004
Merger, added                                   0.461    0.000    0.000
Registers            0.046    0.046    0.036    0.046    0.046    0.036
Other units          0.077    0.075    0.053    0.077    0.075    0.053
``out_clock_stop``                              0.007    0.007    0.007
All                  5.477    2.328    0.579    5.324    2.327    0.568
Ratio to full load            42.5%    10.6%             43.7%    10.7%
==================== ======== ======== ======== ======== ======== ========

At the typical corner the estimate is 6.664 mW full, 2.897 mW x4 and
0.702 mW idle, which gives 43.5% for x4 and 10.5% for idle. Idle stays
well inside its limit. x4 lies between 42.4% and 45.5% at the slow corner
over the ranges above, and only the largest open-cycle part of a lane with
the smallest of the merger's takes it over 45%. Full load and x4 both run
the shared path and lane 0, while full load adds the second lane and the
merger, which starts for every record there.

Without the two gates of section 12.9 the same estimate gave 2.716 mW and
50.8% for x4 at the slow corner (50.6% at the typical one), with the
distributor at 0.295 mW and the merger adding 0.362 mW in x4. The margin
rests on the merger still running for every record in full load. A merger
that started late for odd work alone would save about 0.4 mW in full load
too, and x4 would rise to about 47%. The merger's activity in full load is
thus a dependency of the x4 margin, and a later gating change must not
remove it without measuring x4 again. Each 0.1 mW taken off the shared
path in both workloads lowers the x4 ratio by about one point. The own
power check on the level's layout decides, since the four-lane ratio moved
by 1.3 points between layouts of the same RTL (section 5.4). On two
layouts of the RTL of commit 9dce5fd (runs tl-r5, built by ``make
two-lane`` on commit 152bf1a, and tl-r6, the signed-off layout of commit
63a88a8) that check gave the ratios below, from the bench's own workloads
on the final netlist with extracted wires. They rest on the SRAMs'
abstract Liberty views and are estimates.

========= ============ ============ ============ ============ ==========
Corner    Idle, tl-r5  x4, tl-r5    Idle, tl-r6  x4, tl-r6    Limits
========= ============ ============ ============ ============ ==========
Typical   9.9%         43.0%        10.0%        43.7%        15 / 45%
Slow      10.1%        43.1%        10.1%        43.8%        15 / 45%
========= ============ ============ ============ ============ ==========

x4 moved by 0.7 points between the two layouts, which differ by the west
pads' positions and hold 1,083 and 1,149 clock buffers, so the margin of
1.2 points at the slow corner is of the order of that spread. The layout
of release 1.3 reads 10.0% and 42.5% at the typical corner and 10.1% and
42.7% at the slow one (section 12.15).

12.11 Outline and die
---------------------

The outline of the level is derived from its first synthesis at the slow
corner (RTL of commit 24437e1), as section 9.1 derives the four-lane one,
and is fixed in the level's layout settings. That netlist holds
262,611 um\ :sup:`2` of standard cells and 571,428 um\ :sup:`2` of macros
(four counter memories of 96,267 um\ :sup:`2` and two list memories of
93,181 um\ :sup:`2`), counted by their LEF sizes before the scan flops and
the placement repairs. At the starting utilization of 53% the core must
cover (262,611 + 571,428) / 0.53 = 1,573,658 um\ :sup:`2`.

At 3:2 that area gives a core of 1,024.3 by 1,536.4 um. Six macros side by
side, with a channel of 80 um between each facing pair, need about 1,270 um
of width, which at the same area gives a core wider than tall. The lanes
therefore share their columns, lane 0 on the south edge and lane 1 on the
north edge, and the height must hold both lanes' memories, the halos that
face the middle strip and a middle strip of at least 80 um. The stack is
listed below from the south edge.

===================================== ============
Part                                  Height (um)
===================================== ============
Lane 0 memories                       702.83
Halo                                  40.00
Middle strip                          82.79
Halo                                  40.00
Lane 1 memories                       702.83
Gap to the north edge                 0.25
Core height                           1,568.70
===================================== ============

The least stack of 1,565.66 um is taller than the 3:2 core, so the stack
sets the height, rounded up to the 3.78 um row grid as 1,568.70 um (415
rows). The upper lane's memories stand on the 0.42 um grid just below the
north edge, which leaves 82.79 um for the middle strip. The width is then
A / H = 1,003.16 um, rounded up to the 0.48 um site grid as 1,003.20 um
(2,090 sites). The core covers 1,573,720 um\ :sup:`2`, with an aspect of
1.564. The macros and their halos take 752.64 um of the width and leave
250.56 um for the three channels (section 12.12).

The netlist fills 53.0% of the core as synthesized, on the first RTL and
on the later RTL of commits d3e05ac and 9dce5fd (262,453 and
262,798 um\ :sup:`2` of cells). The scan flops raise it to 56.6%, the
placement repairs to 58.0%, the tree to 59.5% and the hold cells to 59.8%
on the routed layout. The floorplan script stops when a netlist fills more
than 56% of the fixed core as synthesized.

The monitor keep-out is a square of 250.56 um (a quarter of the core width,
250.80 um, rounded down to the site grid) in the north-east corner, built
as in section 9.4.

The core's corner is set on the site and row grid at (379.68, 378.00) um,
as for the four-lane chip, which leaves about 380 um on each side for the
seal ring gap and the bond pads (140 um), the pads (180 um) and the core
ring with the pad connections (60 um). The core ends at (1,382.88,
1,946.70) um, and the die is 1,763 by 2,327 um (4,102,501 um\ :sup:`2`),
rounded up to the micron. The level's limits hold the die as a goal of at
most 4,103,000 um\ :sup:`2`, and the core outline and the die are fixed
from there on. The regions inside the core are not.

The pads of each side stand between its corner cells, 320 um in from each
end of the side, in the order and on the sides of the top module (section
9.5). Each side's need is listed below.

====== ===== ============= =====================
Side   Pads  Length (um)   Between corners (um)
====== ===== ============= =====================
North  13    1,040         1,123
East   17    1,360         1,687
South  13    1,040         1,123
West   21    1,680         1,687
====== ===== ============= =====================

The west side holds the 19 link input signals and one I/O supply pair. It
has 7 um to spare, so its pads stand less than a micron apart. A core of
412 rows or fewer would not hold them. The floorplan script checks every
side before it places the pads.

12.12 Floorplan and pad ring
----------------------------

The floorplan follows the data flow. Records enter at the west pads and
leave at the east pads, SPI and reset come from the south and
``core_clk`` from the north, and the keep-out takes the north-east corner.
Both lanes stand in the west columns, the lists in the south-east, and the
shared units between and above them. A record is captured at the west end
of the middle strip, beside its pads, and passes the record FIFO and the
distributor on its way east into the lanes. Entries go from the lanes to
the merger and the list store by the lists, and from there to the entry
FIFO and the transmitter by the east pads.

The core width is split into the columns below, from west to east. Each
macro width is rounded up to the 0.48 um site grid.

===================================== ============
Column                                Width (um)
===================================== ============
Memory 0 of lanes 0 and 1 (R90)       137.28
Halo, lane channel, halo              200.00
Memory 1 of lanes 0 and 1 (R270)      137.28
Halo, centre channel, halo            140.00
Unit list (R90)                       119.04
Halo, list channel, halo              150.56
Cell list (R270)                      119.04
Core width                            1,003.20
===================================== ============

The 250.56 um of channels are shared 48%, 24% and 28% among the lane
channel (120.00 um), the centre channel (60.00 um) and the list channel
(70.56 um), the first two rounded down to the site grid. The macros' pins
lie along one long edge, so the two memories of each lane face each other
across the lane channel and the lists face each other across the list
channel. The memories of lane 0 stand on the south edge and those of lane 1
on the north edge, and the lane channel runs the full height of the core:
lane 0's logic fills its lower half and lane 1's its upper half, and both
open onto the middle strip. The lists stand on the south edge and reach
81.65 um higher than the lane 0 memories. The centre channel keeps them off
the lanes' column, so that the middle strip meets the centre without a
narrow pass between a list and lane 1. No macro stands back to back, and
every macro edge that faces the core has a halo of 40 um, in which the rows
are cut. The outer edges of the west memories and the cell list lie on the
core's edge.

The regions of the core are listed below, from the placement of the layout
of release 1.3 (``make two-lane`` on commit 45f24d4, run tl-r7). A range
in brackets is the middle 80% of a unit's cells.

================ ==================== ==================== ==========================================
Region           x (um)               y (um)               Contents
================ ==================== ==================== ==========================================
Lane channel     177.28 to 297.28     0 to 1,568.70        lane 0 below the middle strip, lane 1
                                                           above it, the record FIFO beside the
                                                           strip (x 186 to 395, y 771 to 1,115)
Middle strip     0 to 574.56          742.83 to 825.62     the link receiver's capture registers,
                                                           slot words and slot gates at the west
                                                           end, the record FIFO, root gates, free
                                                           core clock registers and reset
                                                           synchronizers at the centre
Centre channel   514.56 to 574.56     0 to 1,568.70        root gates, the streamer, the merger
                                                           (x 534 to 802, y 484 to 888), part of
                                                           BIST
List channel     773.60 to 844.16     0 to 1,318.14        the list store
East region      514.56 to 1,003.20   824.48 to 1,568.70   distributor (x 552 to 702, y 896 to
                                                           1,005), entry FIFO, link transmitter and
                                                           clock stop unit, registers, SPI slave,
                                                           link receiver's counters, counter
                                                           snapshot
Monitor keep-out 752.64 to 1,003.20   1,318.14 to 1,568.70 nothing below TopMetal1
================ ==================== ==================== ==========================================

The middle strip is centred 784 um above the south edge, at half the core
height. Three boxes hold registers on the ungated clocks, as in section
9.3: the link receiver's at the west end of the middle strip (0 to 180 um),
beside the ``lnk_in_clk`` pad; the core clock's beside the root gates
(446.6 to 556.6 um); and the link transmitter's at the east edge (823.2 to
1,003.2 um), moved up past the cell list's halo to 824.48 to 907.27 um,
beside the ``lnk_out_clk`` pad. At this level the boxes hold no clock
gate, and the west box also holds the link receiver's four slots (52 slot
words) with their slot gates. Two measurements on the first layouts gave
these rules.

* A gate held in a box drove a gated clock net across the core on every
  record, since its registers lay in the east region: the first net of the
  record FIFO's write side ran 958 um and that of the receiver's frame gate
  574 um. Placed by the placer, each gate stands beside its registers.
* The 16 data inputs reached the slot words in the east region, 1.1 to
  2.4 mm of wire each with up to four slot words on it, and switched on
  every beat: 0.10 mW at the slow corner in x4, 27.8 mm of wire. With the
  slot words beside the pads only a record's 52 bits travel on, once a
  record, and the placer then put the record FIFO beside the strip and the
  distributor between it and the lanes.

The SPI slave stays in the east region by the register file, about 1.2 mm
from its pads on the south edge. Its interface to the register file is 74
signals wide (a request of 41 bits, an answer of 33), against four pad
signals, so the wide side is kept short and the narrow side runs to the
pads. The south edge under the SPI pads holds lane 0's memories and the
lane channel, which lane 0's logic fills. SPI frames run at 20 MHz only
between workload windows, and the SPI ports meet their 20 ns budgets in
the sign-off's timing of the layout.

Routing runs where no macro stands: the macros block Metal1 to Metal4, and
Metal5 over them carries their supply straps. The lane channel, the centre
channel and the list channel are vertical corridors, and the middle strip,
163 um between the lanes' memories, is the horizontal one between the west
pads, both lanes and the centre. The link inputs run from the west pads
along the ring to the middle strip. The lower east pads face the cell list
and reach the east region along the ring. The SPI and reset pads face lane 0
and the lists and reach the centre channel and the list channel along the
south edge. On the layout of release 1.3 the global route used 11.5% of
the routing resources and left an overflow of 1, on one vertical gcell
edge, and the detailed route ended with no violation.

12.13 Power grid and IR drop
----------------------------

The grid is that of section 9.6: a core ring of 12 um on TopMetal1 and
TopMetal2 strapped to the core supply pins of every pad, straps of 8 um at
a 50 um pitch on both top metals over the whole core, Metal1 rails that end
with their rows at the keep-out, and Metal5 straps along the supply bars of
each upright memory. Current enters only through the five core supply
pairs of the pad ring, two on the east side, one on the north side and two
on the south side, as on the four-lane chip.

Each list memory's Metal4 supply bars run at a pitch of 11.24 um in each
half of its array, and the two halves are shifted against each other by
2.41 um, with a few bars at another pitch between them. The four-lane grid
sets straps of 5.1 um on one half's bars, and they meet the other half's by
0.19 um, too little for a via: 34 of each list memory's 68 ``VSS!`` and
``VDD!`` bars and 32 of its 64 ``VDDARRAY!`` bars had no via (the same
holds on release 1.2 of the four-lane chip, mended in release 1.4,
section 13). The level sets
straps of 4.0 um, 1.62 um apart at an offset of 5.15 um, which overlap the
bars of both halves by at least 2 um. 65 of 68 ``VSS!`` and ``VDD!`` bars
and all 64 ``VDDARRAY!`` bars then have vias. The three bars left lie in
the array's centre, at the other pitch. The counter memories' straps reach
35 of their 40 ``VSS!`` and ``VDD!`` bars and all 32 ``VDDARRAY!`` bars,
the five left again in the centre.

The static drop was taken by the sign-off's power and IR checks on the
layout of release 1.3 (commit 45f24d4), from the full-load workload on the
final netlist at the typical corner (22.86 mW with the pads' own power).
The drops are listed below.

====== ============= ============= ================================================
Rail   Drop          Limit         Worst point
====== ============= ============= ================================================
VDD    0.056%        1.6%          0.67 mV at a buffer of the core clock trunk
VSS    0.040%        1.6%          0.48 mV at a cell of lane 0
====== ============= ============= ================================================

BIST's list pass draws more core power than full load (section 12.6 and
the integration notes), so the drop at 1.25 times that power is taken by
the project's own IR script, which feeds each rail at its five bond pads
with the kit's layer resistances. On the same layout it reads the figures
below at the typical corner, which draws the most core current.

=============================== ========== ========== ========== ==========
Power                           Core (mW)  VDD        VSS        Limit
=============================== ========== ========== ========== ==========
Full load                       9.83       0.086%     0.082%     1.6%
1.25 times BIST's list pass     19.89      0.143%     0.115%     1.6%
=============================== ========== ========== ========== ==========

With the four-lane grid's list straps the same script read 1.19% on VDD
and 1.71% on VSS at 1.25 times BIST's power on the first layout, all of it
at the list memories' pins.

With the SRAMs counted access by access (section 13.5) the level's SRAMs
draw 7.81 mW at full load at the typical corner, against 3.07 mW as the
analysis reads them, and BIST's list pass 18.80 mW of core power, 1.28
times full load. On the release 1.3 layout, rebuilt from a clean clone,
the same script then reads 0.108% on VDD and 0.102% on VSS at full load
and 0.158% and 0.128% at 1.25 times BIST's list pass (``make
LEVEL=zuera_two_lane IR_BASIS=counted check-bist-ir ir-full-load``). The
level's sign-off configuration keeps the analysed basis. The script reads about 1.2 times the
sign-off's drop at full load. Both rest on the SRAMs' abstract Liberty
views and on activity without cell delays, and are estimates. IOVDD and
IOVSS feed no core cell and were not analysed.

12.14 Clock tree
----------------

``core_clk`` enters at the north pad, the seventh of the thirteen north
pads, whose centre stands 501.8 um from the core's west edge, above the
centre channel. Its trunk runs south to the root clock gates, which are
placed together at the middle of the core's width in the middle strip, at
(501.6, 784.2) um, halfway between the lane 0 and lane 1 memories. The box
of free core clock registers covers that point, so the legalizer sets the
gates at its east edge, 514.6 to 530.9 um from the west edge and 729.5 to
839.2 um from the south edge. The eight root gates are those of the two
lanes, the merger with the lists, the streamer, the distributor, BIST and
the two clock multiplexers' test gates. Both lanes' memories stand in the
same columns, so the branches of lane 0 and lane 1 mirror each other about
the middle strip.

The root gates are placed there before global placement as well, so that
the logic of their enables is placed beside them. Placed by the tree stage
alone, the list root gate had moved 400 um away from the logic of its
enable, which stayed near the lists, and the path from BIST's flush
register to that enable read -1.82 ns at global route. With the gates
placed first, the worst path at global route read -0.04 ns on the same RTL.

The tree is built as in sections 8.1 to 8.5: the test gates off the core
clock while it is built, a skew bound of 0.15 ns, leaf clusters of eight
pins at most within 100 um, the free-running buffers taken down to
``sg13g2_buf_8``, the memory port gates moved up their branches and the
chains stitched again in tree order. At this level no clock gate stands in
a box of free registers (section 12.12). The layout of release 1.3 (commit
45f24d4) holds 1,056 clock buffers. 30 memory clock taps moved up, and 80
delay cells stand behind 23 input pads for the shift-mode hold.

The insertion delays at the slow corner on extracted wires are listed
below, as the own clock check measures them on that layout.

================ ====== ===== ================ ===========================
Clock            Mode   Pins  Insertion (ns)   Spread over registers (ns)
================ ====== ===== ================ ===========================
``core_clk``     func   3,015 1.257 to 2.118   0.391
``core_clk``     shift  3,878 1.257 to 2.635   not split
``lnk_in_clk``   func   782   1.993 to 2.427   0.434
``spi_sclk``     func   81    1.238 to 1.379   0.141
================ ====== ===== ================ ===========================

The latest ``core_clk`` pin is 2.118 ns from the pad in the functional mode
and 2.635 ns in scan shift, within the limit of 3.5 ns. The earliest pins
are memory clocks whose gates climbed their branches. The widest spread is
behind the root gate of the merger and the lists (1.257 to 2.118 ns), whose
branch reaches from the middle strip to the list memories in the south-east
corner.

The free-running trees are the part of the clock power that every workload
pays. The link clock's registers sit at 2.0 to 2.4 ns, although none is
more than 1.3 mm from its pad, because the tree builder balances them with
the registers behind the frame, slot, write-side and entry gates, two and
three gate levels down. Taking the 48 synchronizer and reset registers off
both free-running trees while the tree was built left the link clock's
latency at 2.06 to 2.16 ns and its wire at 31.9 mm, as before, so they do
not set it.

Timing of the layout of release 1.3 is listed below, at the slow corner
for setup and the fast corner for hold.

================================ ============ ============
Stage                            Setup (ns)   Hold (ns)
================================ ============ ============
Placement, ideal clocks          +1.779       not timed
Final, the flow's extraction     +1.655       not read
Sign-off, slack check            +1.029       +0.048
================================ ============ ============

The sign-off's whole run passed on that layout (run record "Release 1.3
of the two-lane derivative").

12.15 Power of the shared path
------------------------------

Full load and x4 both run the shared path (link receiver, record FIFO,
distributor, clock trunk, link clock tree) and lane 0, so the shared path
is what x4 pays beyond a lane's own half. Its x4 power at the slow corner
is split below, from the own power check's instance tables, on the
first-pass layout (run tl-r6) and on the layout of release 1.3 (run tl-r7),
in mW. Clock tree and gates take the cells of each unit's tree, register
internal power includes the registers' clock pins, and net switching is
that of the nets that registers and logic drive.

=========================== =========== =========== =========== ===========
Part                        Link, tl-r6 Link, tl-r7 Distributor Clock trunk
                                                    tl-r6/tl-r7 tl-r6/tl-r7
=========================== =========== =========== =========== ===========
Clock tree and gates        0.329       0.248       0.115/0.100 0.270/0.307
Register internal           0.228       0.226       0.127/0.126 --
Net switching               0.106       0.081       0.024/0.026 --
Logic internal              0.042       0.045       0.004/0.003 --
=========================== =========== =========== =========== ===========

The link's clock tree and its net switching fell by 0.08 and 0.03 mW when
its gates and slot words moved (section 12.12). The rest of the shared
path's power is set by three trees that run in x4 exactly as at full
load, listed below at the slow corner on the layout of release 1.3.

* The free-running core clock trunk, 0.31 mW in every workload, idle
  included: 0.8 mm from the north pad to the root gates at the centre and
  the branches that balance the root gates' deep and shallow subtrees.
* The link clock's free-running tree, about 0.18 mW in every workload,
  whose registers are held at the latency of those behind two and three
  gate levels (section 12.14).
* Lane 0's root gate tree, about 0.28 mW in x4 and at full load: the
  lane's pipeline holds a nibble record for seven cycles and records come
  every 5.6 cycles, so the root gate never closes in either workload.

On that layout the trunk holds 15 buffers and 3.9 mm of wire, the link
clock's free-running tree 23 buffers and 5.7 mm, and lane 0's root gate
tree 24 buffers and 4.4 mm. A root gate placed by its registers would move
its first net from the gated tree to the free trunk, which runs at idle
too, so the lane's root gate stays at the centre.

Each 0.1 mW taken off the shared path in both workloads lowers the x4
ratio by about one point, while power taken off the lanes lowers full load
about twice as much as x4 and barely moves the ratio. The release record
gives the layouts tried and their figures.

13. Release 1.4: list memory supply straps
==========================================

Release 1.4 is the four-lane chip's next release after release 1.2. It
joins the list memories' supply straps to both halves of their arrays and
changes nothing else: the RTL, the netlist, the placement, the clock trees
and the pins are release 1.2's. It is built as a metal-only ECO on release
1.2's final database, so only metal and via masks change (section 13.3).
Release 1.3 stays the two-lane derivative's release.

13.1 Fault
----------

A list memory's Metal4 supply bars run at a pitch of 11.24 um in each half
of its array, and the two halves are shifted against each other by 2.41 um
(section 12.13). Release 1.2's grid sets straps of 5.1 um, 0.52 um apart,
on one half's bars, and they meet the other half's bars by 0.19 um, too
little for a via. The bars that have a via from the grid are listed below,
for each of the two list memories.

================ ======= ============= =============
Pin              Bars    Release 1.2   Release 1.4
================ ======= ============= =============
``VSS!``         68      34            66
``VDD!``         68      34            66
``VDDARRAY!``    64      32            64
================ ======= ============= =============

Without the vias the second half's current runs along the memory's own
bars to the first half. BIST's list pass draws more core current than full
load (section 13.4), and at 1.25 times its power the own IR script read
1.75% on VSS at those memories' pins on release 1.2's layout, over the
1.6% limit, with the SRAMs at their analysed power, and 2.13% with the
SRAMs at their counted power (section 13.5).

13.2 Change
-----------

Each strap over the second half is widened by 0.27 um on the side whose
edge crosses that half's bar, from 5.10 to 5.37 um, which leaves 0.25 um to
the next strap against the 0.24 um that Metal5 needs beside a line wider
than 0.39 um. The widened strap then covers 0.46 um of the bar, and a
Via4 array of one row of 0.19 um cuts at a 0.48 um pitch joins them along
the whole bar. The straps' pitch, the Via4 arrays of the first half and
the TopVia1 arrays to the TopMetal1 straps stay as they are. The gaps hold
no signal wire, so no net is routed again.

The patch finds its bars by query: every macro supply bar without a via
from the grid, and the strap of the same net whose edge lies on it. On the
list memories it joins 32 ``VSS!``, 32 ``VDD!`` and 32 ``VDDARRAY!`` bars
each, with 64 strap extensions and 96 via arrays of 15,392 cuts per memory.
The bars left without a via are listed below, with their place in the
macro's own frame.

============== ========== ========= ===================================================
Macro          Pin        Left      Place and reason
============== ========== ========= ===================================================
List (2)       ``VSS!``   2         two of the four bars between the array halves
                                    (372.81 to 408.86 um), at their own pitch; each
                                    lies under a ``VDD`` strap (2.56 to 2.81 um of
                                    its 2.81 um), so no ``VSS`` strap can reach it
List (2)       ``VDD!``   2         two of the four bars between the halves, each
                                    wholly under a ``VSS`` strap
Counter (8)    ``VSS!``   5         five of the eight bars between the array halves
                                    (311.38 to 388.63 um), at their own pitch; no
                                    ``VSS`` strap touches them, and each lies in a
                                    gap between straps or partly under a ``VDD``
                                    strap
Counter (8)    ``VDD!``   5         five of the eight bars between the halves,
                                    likewise
============== ========== ========= ===================================================

Which bars between the halves are left depends on the memory's
orientation (R90 or R270). The counter memories' 6.0 um straps already
cover the bars of both their array halves and all 32 ``VDDARRAY!`` bars,
so the patch leaves them as they are. Each macro's other bars between the
halves have vias, so every bar group of every macro reaches the grid.

13.3 Masks
----------

Release 1.4 changes two masks against release 1.2: Metal5 (GDS 67/0),
where 128 straps grow by 0.27 um, and Via4 (66/0), which gains 30,784
cuts. The via arrays also hold Metal4 enclosures, which lie inside the
memories' own Metal4 bars, so the Metal4 mask stays the same. Every other
layer and datatype of the GDS, the front-end layers, the fill of every
layer and the seal ring are equal to release 1.2's, which the own mask
check compares polygon for polygon (``make metal-masks``). The sign-off
configuration of release 1.4 holds the netlist, placement, base layers,
clock trees, ports, pins, pin order and outline to release 1.2's final
database, and the wires, vias and fill of every layer but Metal4, Via4 and
Metal5.

13.4 IR limit at BIST's power
-----------------------------

The requirement limits the static drop to 2% per rail at 1.25 times
full-load power, which sign-off holds as 1.6% at full-load power (section
9.6). BIST's list pass is not a workload of the requirement, but it runs at
speed in functional mode, 2,562 core cycles at a time, and draws 1.28 to
1.30 times full load's core power (section 13.5), so timing at the slow
corner must hold through it as through full load. Its power rests on the
SRAMs' abstract Liberty views and is an estimate. The drop at BIST's power
is therefore held to 1.6%, the sign-off's figure, at 1.25 times that
power: the requirement's margin on the largest load the chip draws, with
the estimate's uncertainty inside that margin.

13.5 SRAM power
---------------

The power analysis takes a macro's access energy at its clock pin, times
the pin's toggle rate, times the probability that the energy's condition
holds, which it builds as a product of independent pins. A counter
memory's port clock is gated to its access cycles, so the toggle rate
already counts the accesses, and its ``MEN`` and ``REN`` pins are one net.
Each read is therefore booked at the square of the enables' duty: 0.032 of
its energy on memory 0 and 0.127 on memory 1 at full load. In BIST's list
pass ``MEN`` is high in every cycle, but ``WEN`` and ``REN`` are
complementary, and the product books a quarter of the cycles as both and
a quarter as neither, 0.806 of the energy.

The bench's own count in the full-load window is 12.002 counter reads per
record (one on memory 0 and two on memory 1 of each lane), as section 3.3
expects, and almost no writes. Counting every clock edge with its enable
state at the Liberty energy of that state gives the SRAM power below. The
count leaves out the address and data pins, under 0.3% at full load. The
views are abstract, so the figures are estimates.

=============== ============ ============== ============ ==============
Workload        Typical (mW)                Slow (mW)
--------------- --------------------------- ---------------------------
                analysed     counted        analysed     counted
=============== ============ ============== ============ ==============
Full load       0.799        7.808          0.678        6.600
x4              0.201        1.954          0.177        1.658
Idle            0.002        0.002          0.010        0.010
BIST list pass  12.979       15.820         10.752       13.355
=============== ============ ============== ============ ==============

Full load's core supply is then 14.73 mW at the typical corner and 12.14 mW
at the slow corner, and BIST's list pass 18.89 and 15.83 mW, 1.28 and 1.30
times as much. The standard-cell ratios of section 5.3 hold no SRAM power
and do not change. Release 1.4's figures, the own IR script and the
sign-off's power and IR checks rest on the counted basis; the sign-off's
power check adds the counted power that its own analysis leaves out, per
macro (Zuera-RA integration notes, section 10.3).

14. Release 1.5: 160 MHz speed grade
====================================

Release 1.5 is a speed grade of the four-lane chip, level ``zuera_160``:
the same RTL as release 1.2, the same die, pad ring and pin order, with
``core_clk`` at 160 MHz (6.25 ns) at the slow corner under the same OCV and
uncertainties. The link, SPI and scan shift clocks stay as in section 2.1.
The grade goes into the same package and test-site board. Releases 1.4 and
1.3 stay the four-lane chip's and the derivative's releases at 140 MHz.

At 6.25 ns a lane's ten-cycle latency is 62.5 ns, and one record every four
link cycles (40 ns) gives the core 6.4 cycles per record instead of 5.6,
which is the room that the merger, the lists and the streamer have for
bursts. The counter loop stays one cycle, the lane-to-list latency at most
ten core cycles, and the ports and registers are unchanged.

14.1 Level and build
--------------------

The level reads release 1.2's RTL copy, which ``make eco-rtl`` makes, with
no define and no patch. Its constraints are the four-lane chip's files with
the core period and the crossings' and reset's maximum delay set to 6.25 ns,
written at build time by ``scripts/grade_sdc.py``, which stops on any
released value that stands outside the two lines it rewrites. Its layout
settings start from the four-lane chip's (section 9) with two changes, the
list memory straps of section 14.4 and the memory clock climb of section
14.4. The sign-off configuration holds release 1.4's ports, pins, pin order
and outline in its ``[frozen]`` table. Every bench run of the level, the
clock-stop bench included, runs at ``+period_ns=6.25``.

14.2 Trial
----------

The RTL was synthesized at 6.25 ns (16,512 cells, against 16,507 for
release 1.2 at 7.142 ns) and taken through placement and the clock tree on
release 1.4's floorplan and grid, with scan flops, clock gates, OCV and
uncertainty in. ``scripts/path_classes.tcl`` sorts every endpoint by the
class of its worst path. The table below gives each class's worst slack at
the slow corner and the count of failing endpoints, at placement (ideal
clocks) and after the tree (propagated clocks, memory clocks moved up,
placement parasitics).

=========================== ================ ============= =================
Class                       Placement        After tree    Worst endpoint
                            (ns, failing)    (ns, failing)
=========================== ================ ============= =================
Counter memory read data    -0.150, 171      +0.090, 0     lane 3 memory 0
                                                           read word
List memory read data       -0.040, 27       -0.138, 81    unit entry
Counter loop                +0.678, 0        +0.346, 0     read pick to
                                                           entry word
Other lane paths            +0.574, 0        +0.670, 0     read pick to
                                                           residual
Memory inputs               +0.761, 0        +1.151, 0     merger to unit
                                                           list ``A_MEN``
Reset input (6.25 ns)       +3.063, 0        +0.681, 0     ``rst_n`` to link
                                                           reset bypass
Crossings (6.25 ns)         +1.540, 0        +1.485, 0     SPI request to
                                                           answer word
Link inputs                 +3.367, 0        +1.602, 0     ``lnk_in_sop`` to
                                                           slot gate
SPI inputs                  +2.964, 0        +1.279, 0     ``spi_mosi``
Output link (link clock)    -0.217, 4        +0.002, 0     ``lnk_out_data``
Other core paths            +0.549, 0        +0.201, 0     reset synchronizer
                                                           to entry pick
=========================== ================ ============= =================

Before the tree the counter and list memories' read data fail, since their
clock-to-output fills most of the period. The output link fails only with
ideal clocks, because its clock is the forwarded link clock (section 8.3).
After the tree the counter memories' ports clock 0.2 to 0.4 ns ahead of
their read registers and pass. The list memories fail by 0.138 ns at 81
endpoints: their port gates stayed at the depth of the leaf gates, so the
memories clocked 0.245 ns after their unit and cell entry registers. The
net above each list port gate was driven from a leaf buffer 530 um north of
the gate, with no cell within the 400 um reach, so the climb of section 8.2
stopped at once, and the memories' inputs took hold cells. Every other class
passes at the trial, hold at the fast corner included (+0.068 ns at the
memories' inputs after the tree's hold repair).

14.3 Budgets at 6.25 ns
-----------------------

Each class's budget at the slow corner is given below, with the cell and
wire delays taken 5% late and 0.21 ns of setup uncertainty. The memories'
clock-to-output is read from their Liberty tables at the load and clock
slew that the layout gives them (a counter memory's read data bit drives
two registers, 18 to 26 fF), and the scan flop's setup at its input slew.

=========================== ============================================= ========================
Class                       Budget at slow                                Fast corner
=========================== ============================================= ========================
Counter memory read data    5.35 ns clock-to-output, 5.62 ns late; with   1.91 ns clock-to-output
                            0.34 ns setup and the uncertainty 6.17 ns,    against a lead of at
                            so 0.08 ns for wire. The measured 0.23 to     most 0.6 ns: more than
                            0.31 ns of wire and repeaters needs a memory  1 ns of hold margin
                            clock lead of about 0.25 ns, less the common
                            clock path's credit.
List memory read data       5.26 ns, 5.52 ns late; 6.06 ns with setup     1.88 ns clock-to-output;
                            and uncertainty, so 0.19 ns for wire. The     as above
                            lead must be positive.
Counter loop                one cycle, register to register: 6.25 ns      hold on register paths,
                            less the uncertainty and up to 0.54 ns of     repaired to 0.05 ns
                            setup at the slowest input slews, about
                            5.5 ns of logic and wire
Memory inputs and port      the memory's setup, -1.27 to -0.07 ns on      the memory's hold, 0.03
gate enables                address and data and up to 0.97 ns on the     to 0.64 ns; the lead
                            enables, plus the lead; a port gate's enable  adds to the margin, and
                            loses the same lead                           the climb aims at 0.10 ns
Reset input, crossings      6.25 ns maximum delay from the pin or the     not checked (section 7)
                            launching register, clock latency ignored;
                            the reset pin's paths carry the shift-mode
                            removal padding of section 8.4
Link and SPI inputs         unchanged: link clock 10 ns with 4.5 ns       shift-mode hold padding
                            input delay, SPI 50 ns                        as section 8.4
Output link                 unchanged, link clock                         as release 1.2
=========================== ============================================= ========================

The memory clock lead therefore has a floor, set by the read data, and a
ceiling, set by the enables' setup at the memory and at its own port gate,
which moves with it. The climb checks both at each move (section 14.4). At
the fast corner a larger lead only helps the memories' input hold, and the
read data's hold margin stays above 1 ns for any lead that the climb can
reach, since a climb is at most four levels of about 0.2 ns at the slow
corner and 0.1 ns at the fast one.

14.4 Closure
------------

The classes are closed by layout alone, and the grade has no RTL change,
since no report has shown a path that layout cannot close.

* Memory read data. The climb of section 8.2 passes over a net that is
  full or has no cell within reach and goes on to the net above it, within
  the same four levels (layout setting ``memory_climb_skip``). After each
  move it checks the port's inputs and its gate's enable at the slow
  corner, and a move that leaves them with negative setup before repair is
  taken back (``memory_setup_floor``, 0 ns). On the release layout the list
  cell gate climbs four levels and the list unit gate three (its fourth
  move left -0.127 ns at the unit gate's enable), and the counter port
  gates two to four, as in release 1.4.
* Hold at the memories' inputs. A port whose climb ends short of the
  0.10 ns goal keeps hold cells on its inputs: the list cell port (0.018
  ns), the list unit port (-0.010 ns) and two counter ports (0.009 and
  0.049 ns) at the tree.
* Reset input, SPI input and output link. Their paths carry the shift-mode
  hold padding of section 8.4, which the tree's hold repair sizes for the
  fast corner. After routing they stand at +0.029, -0.035 and -0.091 ns,
  and the ECO stage's trim of hold cells that their paths do not need
  (section 8.5) takes them to +0.935, +1.310 and +2.202 ns.
* Counter loop. Sign-off times the slow corner with 1.12 times the
  extracted wire capacitance (and the fast corner with 0.88 times). A loop
  path of lane 2's memory 1 (read pick to entry word) runs minimum-size
  gates into 70 to 77 fF and lost 0.23 ns to that scaling: +0.183 ns on the
  flow's nominal wires against -0.005 ns at sign-off (run g160-r2). From
  routing on the grade times each corner on a copy of the extracted wires
  with the corner's capacitance (layout setting ``corner_cap_scale``), and
  the ECO stage repairs setup on it to 0.10 ns (``eco_setup_margin``), which
  sized five cells up.
* Crossings and the other classes. No change.

The worst slack of each class at the slow corner is listed below for the
trial (placement) and for the release layout's stages (run g160-r4), from
``scripts/path_classes.tcl`` on each stage's database: placement parasitics
before routing, and extracted wires at the slow corner's capacitance after
it.

=========================== ========= ========= ========= =========
Class (ns)                  Placement Tree      Route     Final
=========================== ========= ========= ========= =========
Counter memory read data    -0.150    +0.094    +0.176    +0.174
List memory read data       -0.040    +0.291    +0.282    +0.283
Memory inputs, gate enables +0.761    +0.532    +0.715    +0.712
Counter loop                +0.678    +0.526    -0.051    +0.113
Other lane paths            +0.574    +0.436    +0.490    +0.578
Reset input (6.25 ns)       +3.063    +0.681    +0.029    +0.935
Crossings (6.25 ns)         +1.540    +1.485    +1.026    +1.027
Link inputs                 +3.367    +1.615    +0.909    +1.912
SPI inputs                  +2.964    +1.279    -0.035    +1.310
Output link (link clock)    -0.217    +0.002    -0.091    +2.202
Other core paths            +0.549    +0.414    +0.325    +0.325
=========================== ========= ========= ========= =========

Sign-off's own timing of the final layout reads +0.172 ns of setup at the
slow corner, on the same loop path, and +0.076 ns of hold at the fast
corner (section 14.6).

At the fast corner the final stage's worst hold slacks in this view are
+0.066 ns at the link inputs and +0.069 ns at the scan inputs in shift mode,
and +0.089 ns at the memories' inputs; the read data keeps more than 1.4
ns.

The list memories' Metal5 straps reach the bars of both array halves from
the grid stage on (width 4.0 um, spacing 1.62 um, offset 5.15 um, as the
derivative's, section 12.13), so the grade needs no metal change after
routing. Each list memory has a via on 65 of its 68 ``VSS!`` and ``VDD!``
bars and on all 64 ``VDDARRAY!`` bars (``make grade-160-supply-vias``),
against 66, 66 and 64 on release 1.4; the counter memories keep release
1.4's 35 of 40 and 32 of 32.

14.5 Power and IR at 160 MHz
----------------------------

The record rate is set by the link, one record every 40 ns at either core
clock, so the switching that each record causes in the lanes, the merger
and the lists, and the SRAMs' counted accesses, draw the same power at 160
MHz as at 140 MHz. The clock trees, the clock gates and every register's
clock pin switch 1.14 times as often, and BIST's list pass, which takes
both list memories in every core cycle, scales in full. The own power
check on the release layout (run g160-r4, netlist simulated by the bench at
6.25 ns and 10 ns) gives the standard-cell figures below in mW, against
release 1.1's at 140 MHz (section 5.3).

======================= ======== ======== ======== ======== ======== ========
Corner                  Typical                    Slow
----------------------- -------------------------- --------------------------
Group                   Full     x4       Idle     Full     x4       Idle
======================= ======== ======== ======== ======== ======== ========
Clock tree              3.873    1.767    0.694    3.044    1.390    0.548
Clock gates             0.409    0.195    0.082    0.311    0.149    0.062
Registers               2.430    0.991    0.141    1.990    0.818    0.113
Other logic             0.675    0.279    0.000    0.534    0.221    0.000
Leakage                 0.007    0.006    0.006    0.029    0.029    0.029
Standard cells          7.393    3.239    0.924    5.908    2.606    0.751
Ratio to full load               43.8%    12.5%             44.1%    12.7%
At 140 MHz (5.3)        6.846    2.889    0.707    5.477    2.328    0.579
Ratio at 140 MHz                 42.2%    10.3%             42.5%    10.6%
======================= ======== ======== ======== ======== ======== ========

Full load's standard cells grow by 8% against the clock's 14%, because the
lanes' power is mostly per-record switching (the four lanes 4.25 mW at the
slow corner against 4.01 mW at 140 MHz). The shared path that x4 keeps
running, the trunk, the link units and the distributor, is mostly clock
and grows with it (1.54 mW against 1.35 mW at slow), and idle is almost all
free-running clock. Both ratios therefore rise, x4 to 44.1% and idle to
12.7% at the slow corner, within the 45% and 15% limits; x4 keeps 0.9
points of margin at the slow corner.

The grade's IR runs count the SRAMs access by access (section 13.5) and
take the supply bond pads as sources with the kit's layer resistances.
Their results at the typical corner, which draws the most core current,
are listed below.

=================================== ========= ======== ======== ==========================================
Load                                Core (mW) VDD      VSS      Worst VDD pin
=================================== ========= ======== ======== ==========================================
Full load                           15.20     0.156%   0.120%   lane 3 memory 0 supply pin
1.25 times full load                19.00     0.195%   0.151%   lane 3 memory 0 supply pin
1.25 times BIST's list pass         26.88     0.294%   0.199%   merger slot register beside the lists
Entry stream                        29.99     0.257%   0.179%   merger slot register beside the lists
1.25 times the entry stream         37.49     0.321%   0.223%   merger slot register beside the lists
=================================== ========= ======== ======== ==========================================

BIST's list pass draws 21.57 mW of core power at the typical corner and
18.07 mW at the slow corner, 1.41 and 1.44 times full load, against 1.28
and 1.30 times at 140 MHz. Every drop stays under a quarter of the 1.6%
limit. Sign-off's own drop at full load is given in section 14.6.

14.6 Release
------------

Release 1.5 is the layout of run g160-r4, which ``make grade-160`` builds
from a clean checkout (final DEF sha256 4cdec616...). Its sign-off
(``make signoff-160`` with ``--record`` on a clean clone of commit 7d94c4e)
passed every check, and the own checks with it. The main figures are
listed below.

================================= =========================================
Figure                            Release 1.5
================================= =========================================
Setup, slow corner, func / shift  +0.172 / +0.698 ns
Hold, fast corner, func / shift   +0.090 / +0.076 ns
Latest ``core_clk`` pin           2.660 ns func, 3.132 ns shift
Capture in test mode              +0.698 ns setup, +0.076 ns hold
Output link ports                 at least +2.109 ns setup (slow)
Record rate at 6.25 ns            0 dropped, 0 lost, 4.0 link cycles
Lane input to list write          at most 10 core cycles
Sign-off IR at full load          0.103% VDD, 0.075% VSS
Cells                             15,572 logic cells, 16,484 synthesized
Cell area, utilization            520,430 um2, 58.2% with the macros
Die, pads, pin order              release 1.4's (``[frozen]``: 0 changes)
================================= =========================================

The logic grew by 7 cells over release 1.4's 15,565, from synthesis at
6.25 ns and the repairs of the layout; the register count, 5,358, is the
same. The four scan chains hold 1,340, 1,340, 1,339 and 1,339 flops, BIST
names a stuck bit in each of the ten memories, and lane 1 to 3's memory
pins stay quiet in x4.


15. Release 1.6: power recovery of the grade
============================================

Release 1.6 is the 160 MHz grade of section 14 with less power in the x4
and idle workloads: the same RTL, function, die, pads and pin order at 6.25
ns, with a new clock structure and placement of the link's output units.
Release 1.5 stays buildable and signed off as it is. The power check, its
workloads, windows and corners are release 1.5's (sections 5.2 and 14.5),
so that both releases stand on one method.

15.1 Where the clock power goes
-------------------------------

``make LEVEL=zuera_160 check-clock-power`` walks each clock tree from its
pad on the release layout and books every clock net's switching power to
its wire and to its pins by their extracted and Liberty capacitances, and
every tree cell's internal power to the cell, over the power check's
simulations and windows (``scripts/clock_power.tcl``,
``scripts/clock_power.py``). A cell belongs to the trunk while a gate lies
below it, to a free-running branch while only registers do, to a root gate's
tree below that gate, and to the leaf part below a leaf gate. The register
column is the internal power of the registers that each part clocks, their
clock pins included. The figures below are release 1.5's at the slow corner
in mW (run g160-r4, extracted wires).

========================================= ===== ======= ======= ======= ======= ========= ========= =========
Part                                      Cells Wire    Full    x4      Idle    Idle wire Idle pins Idle cell
                                                (mm)
========================================= ===== ======= ======= ======= ======= ========= ========= =========
``core_clk`` trunk, pad to the root gates 18    3.27    0.213   0.213   0.213   0.072     0.032     0.109
``core_clk`` free-running branches        7     0.67    0.068   0.068   0.068   0.017     0.018     0.033
``core_clk`` root gates                   16    0.50    0.052   0.040   0.028   0.000     0.000     0.028
``core_clk`` trees below the root gates   200   28.77   1.272   0.356   0.000
``core_clk`` leaf gates and below         1,115 129.33  1.257   0.369   0.000
``lnk_in_clk`` trunk                      15    7.89    0.196   0.196   0.196   0.104     0.020     0.073
``lnk_in_clk`` free-running branches      8     0.42    0.054   0.054   0.054   0.006     0.012     0.036
``lnk_in_clk`` gates and gated trees      275   32.34   0.202   0.202   0.011
``lnk_out_clk``, gate to the output pad   2     1.77    0.037   0.037   0.037   0.024     0.005     0.008
``spi_sclk`` tree                         16    2.33    0.003   0.003   0.003
All clock trees                                         3.354   1.538   0.610   0.224     0.087     0.299
Registers on free-running clocks (50)                   0.120   0.120   0.112
========================================= ===== ======= ======= ======= ======= ========= ========= =========

At the typical corner the same parts draw 4.282, 1.962 and 0.776 mW in
full load, x4 and idle, of which the ``core_clk`` trunk is 0.270 mW, its
free branches 0.086 mW, the ``lnk_in_clk`` trunk 0.247 mW and the forwarded
clock 0.046 mW. The report also gives every trunk cell with its place,
depth, fanout and power, and each root gate's tree in full load.

The ``core_clk`` trunk runs 1.2 mm from the north pad down the spine to the
root gates at the core centre through a sg13g2_buf_4 and a sg13g2_buf_8,
and then through a chain of up to ten buffers, nine of them sg13g2_buf_8,
that stand within 150 um of the centre. The chain is the tree builder's
balancing: the lanes' gates take their clock at 0.92 ns, the list and
distributor gates at 1.11 to 1.36 ns, the registers', BIST and streamer
gates at 1.61 to 2.17 ns, and the free-running branches at 2.05 to 2.28 ns,
so that every tree's registers meet the lanes' at about 2.5 ns. The chain
alone draws 0.138 mW at the slow corner in every workload, idle included.
The 26 registers on the free ``core_clk`` are thirteen two-stage
synchronizers (three reset synchronizers, seven FIFO pointer bits, the
link-ready bit and the register file's request and answer toggles).

The ``lnk_in_clk`` trunk runs from the west pad to its test multiplexer at
the core centre and from there back west to the receiver, east to the
transmitter's gate and north-east to the output clock stop. The
transmitter's output registers and the output clock stop stand at the top
of the core, at about 1,200 and 2,260 um, between the entry FIFO and the
keep-out, so that 2.6 mm of the trunk and 1.8 mm of the forwarded clock
(from the stop's gate to the ``lnk_out_clk`` pad at 1,338 um) serve them.
That north branch and the forwarded clock draw 0.137 mW at the slow corner
in every workload. The 24 registers on the free ``lnk_in_clk`` are twelve
synchronizers and the receiver's valid and start captures.

The root gates' trees in full load are listed below at the slow corner in
mW. The merger and lists, the entry FIFO's write side, BIST, the register
file and the streamer draw nothing there, since full load folds every
structure within its first records and then writes no list entry.

============================== ========= ===== ======= ======= ======= =========
Root gate                      Registers Cells Wire mm Tree    Leaf    Registers
============================== ========= ===== ======= ======= ======= =========
Lane 0                         751       209   24.41   0.290   0.284   0.354
Lane 1                         751       213   26.28   0.263   0.280   0.352
Lane 2                         751       216   27.27   0.335   0.293   0.353
Lane 3                         751       236   31.23   0.317   0.315   0.354
Distributor                    122       47    4.76    0.021   0.048   0.061
Distributor track gate         16        4     0.20    0.027   0.000   0.076
Record FIFO read side          69        28    2.70    0.016   0.038   0.042
Record FIFO write side (link)  425       155   17.50   0.019   0.046   0.039
Link receiver frame and slots  102       49    5.36    0.115   0.003   0.087
============================== ========= ===== ======= ======= ======= =========

15.2 Units at 160 MHz
---------------------

The units table of section 5.4 is given below at 160 MHz for release 1.5
(own power check, run g160-r4, slow corner, mW). A tree buffer counts to
the unit whose sinks it alone drives, and the trunk is the part that drives
several units. The units add up to the total within the rounding and the
shared leakage.

============== ======== ======== ======== ==========
Unit           Full     x4       Idle     x4 / full
============== ======== ======== ======== ==========
Lane 0         1.045    1.045    0.006    100%
Lanes 1 to 3   3.209    0.021    0.018    1%
Link           0.814    0.725    0.202    89%
Clock trunk    0.390    0.390    0.390    100%
Distributor    0.287    0.265    0.004    92%
Registers      0.069    0.069    0.057    100%
Other units    0.094    0.092    0.077    98%
All            5.908    2.606    0.751    44.1%
============== ======== ======== ======== ==========

Against section 5.4 at 140 MHz, the clock trunk grew from 0.310 to 0.391
mW and the link from 0.758 to 0.814 mW, which is the clock's 14%, while
the lanes' full load grew by 6%. The shared path that x4 keeps running is
0.58 mW of free-running clock (trunks, free branches, forwarded clock and
the closed gates' own power) and the link's and distributor's gated trees.

15.3 Candidates
---------------

The changes that the figures point at are listed below with their estimated
saving at the slow corner, from release 1.5's figures, and their cost. A
saving on a free-running part counts in full load, x4 and idle alike, so
each 0.1 mW moves x4 by about one point and idle by about 1.5 points.

+----+-------------------------------------+--------------------+-------------------------------------------------+-------+
| #  | Change                              | Saving (mW, full / | Cost                                            | Taken |
|    |                                     | x4 / idle)         |                                                 |       |
+====+=====================================+====================+=================================================+=======+
| P1 | Trunk delay behind the gates: each  | 0.12 / 0.12 / 0.13 | delay cells, which switch only while their gate | yes   |
|    | gate takes the earliest trunk net   | (the chain's 0.138 | is open, except those ahead of free branches;   |       |
|    | and gets the chain's delay back     | less the delay     | each moved load's clock is brought back to the  |       |
|    | from delay cells behind its output; | cells that stay    | tree builder's within a tolerance; each moved   |       |
|    | free branches from delay cells      | on)                | gate's enable meets its clock up to 1.6 ns      |       |
|    | ahead of them                       |                    | earlier (timed at 6.25 ns)                      |       |
+----+-------------------------------------+--------------------+-------------------------------------------------+-------+
| P2 | Transmitter's registers and the     | 0.10 / 0.10 / 0.10 | the entry FIFO's read word crosses 1 mm to the  | yes   |
|    | output clock stop beside the output | (north branch and  | east once per entry; output link data paths     |       |
|    | pads, in the east box with the      | forwarded clock)   | shorter, the forwarded clock 1.4 mm shorter     |       |
|    | transmitter's gate                  |                    |                                                 |       |
+----+-------------------------------------+--------------------+-------------------------------------------------+-------+
| P3 | P1 on ``lnk_in_clk``, whose trunk   | 0.02 to 0.04       | as P1; the input capture's and output link's    | yes   |
|    | balances its gates the same way     |                    | clocks stay where the tree builder put them     |       |
+----+-------------------------------------+--------------------+-------------------------------------------------+-------+
| P4 | Trunk buffers sized to their loads  | up to 0.03 after   | slew at the trunk's loads held at 0.15 ns (slow)| yes   |
|    | after P1 to P3 (now only buf_16 is  | P1 to P3           |                                                 |       |
|    | taken down)                         |                    |                                                 |       |
+----+-------------------------------------+--------------------+-------------------------------------------------+-------+
| P5 | Link test multiplexer beside the    | about 0            | 0.01 mW saved on the link trunk, 0.01 mW added  | no    |
|    | receiver                            |                    | on the core trunk that its test gate needs      |       |
+----+-------------------------------------+--------------------+-------------------------------------------------+-------+
| P6 | Root gates nearer the clock pad     | 0.03 / 0.03 / 0.03 | each gated tree 0.5 to 1 mm longer, full load   | no    |
|    |                                     |                    | and the lanes' balance worse                    |       |
+----+-------------------------------------+--------------------+-------------------------------------------------+-------+
| P7 | Gate the free-running registers     | up to 0.23 in idle | they are synchronizers and pad captures that    | no    |
|    | (RTL)                               |                    | sample in every cycle; an enable would itself   |       |
|    |                                     |                    | cross a clock domain                            |       |
+----+-------------------------------------+--------------------+-------------------------------------------------+-------+
| P8 | Free-running branches and trunk     | 0.07 / 0.07 / 0.07 | their synchronizers clock up to 1.3 ns ahead of | yes,  |
|    | registers keep the early clock of   | (their delay cells | the registers that read them; the hold repair   | after |
|    | P1, without delay cells ahead       | on run pr160-r3)   | pads those paths, which switch only when a      | the   |
|    |                                     |                    | synchronized bit changes                        | review|
+----+-------------------------------------+--------------------+-------------------------------------------------+-------+

P1 to P4 and P8 are layout changes, switched on by the grade's power
variant (section 15.4), so no RTL change is needed and the synthesized
netlist is release 1.5's. ``[frozen]`` holds release 1.5's ports, pins, pin
order and outline; its logic kind is left out, since the scan chains are
stitched anew in each layout's clock-tree order, and sign-off's equivalence
holds the final netlist to the shared synthesized one. P8 was added after
the review of section 15.3 (design review, H3), which found that the delay
cells ahead of the free-running branches run in every workload. P1 rests on
two facts of the tree. A root gate passes its clock only while open, so
delay behind it costs power only in the cycles in which its unit works, and
the registers behind it see the same clock edge either way. The trunk's own
delay to the earliest gate (0.92 ns on release 1.5) is set by the 1.2 mm
from the pad. P1 returns each moved load to the clock of the tree that the
tree builder made for the new placement, which is not release 1.5's tree.

15.4 Plan and aims
------------------

The grade's power variant (``make LEVEL=zuera_160 VARIANT=power``, settings
``flow/levels/zuera_160_power.tcl`` added to the grade's) builds P1 to P4
and P8 from release 1.5's netlist and floorplan. The clock tree stage takes
the tree builder's tree, notes for every gate on a trunk the clock at the
first pin behind it, and moves the gate to the earliest trunk net whose
driver stands within 400 um and that ends with at most seven loads. It then
sizes the trunk buffers to their new loads, the smallest that keeps 0.15 ns
of slew at the slow corner (up to ``sg13g2_buf_16``, or the stage stops),
and puts delay cells (``sg13g2_dlygate4sd1_1`` to ``sd3_1``,
``sg13g2_buf_2`` and ``sg13g2_buf_1``) behind the gate, each step the cell
that ends nearest the aim without passing it by more than half the
tolerance, until that pin's clock is within 50 ps of its aim, and where the
steps end outside half of it one added cell takes the size that ends
nearest. The smallest cell gives about 70 ps at the slow corner, and about
100 ps where it drives the ``lnk_out_clk`` pad, so 50 ps is the tolerance
that the steps reach on every gate. The stage prints every moved load's
error and stops when one ends outside. Free-running branches and registers
on the trunk (a synchronizer's two stages move as one group) keep the
earliest tap's clock with no cell ahead of them (P8), and the hold repair
pads the paths from them. A branch that clocks a port register named in the
settings keeps its delay, since sign-off holds the registers of one port
group to 0.5 ns of skew: the link receiver's captures of ``lnk_in_valid``
and ``lnk_in_sop``, which stand on a free branch beside the slot words
behind the gates. The ECO stage repairs setup to 0.15 ns on the
corner-scaled wires, which ends about 0.02 ns above sign-off's own figure,
for its aim of 0.10 ns. Where every moved gate arrives late by the same
amount, that common shift is kept, so the balance between the trees stays.
The ECO stage then repairs the detailed routes to 12% under every antenna
limit (section 15.5).

The aims are those of the release: x4 at most 42.5% and idle at most 11.0%
of full load at both corners, with no workload higher than release 1.5's.
From the estimates of section 15.3, P1 to P4 take about 0.25 mW off x4 and
idle at the slow corner, which gives about 41.5% and 9% there. The ratios
of every routed layout of the release are listed, so that their spread is
seen against the 45% and 15% limits.

15.5 Layouts
------------

Each layout below is a full run of the variant from release 1.5's netlist
(runs/, "Release 1.6"). The ratios are the own power check's at the typical
and slow corners; every run's workloads are below release 1.5's at both
corners, so each ratio counts.

========= =========================================== ============= ============
Run       Change                                      x4 / full     Idle / full
========= =========================================== ============= ============
g160-r4   release 1.5                                 43.8 / 44.1%  12.5 / 12.7%
pr160-r1  P1 on ``core_clk``, P2                      41.7 / 42.1%  9.3 / 9.6%
pr160-r2  P1 to P4                                    41.6 / 41.9%  9.0 / 9.3%
pr160-r3  review fixes H1 and H2                      42.1 / 42.4%  9.7 / 9.9%
pr160-r4  P8                                          41.5 / 41.8%  8.6 / 8.9%
pr160-r5  antenna repair on the detailed routes       41.5 / 41.8%  8.6 / 8.9%
pr160-r6  port registers keep their delay             41.4 / 41.7%  8.6 / 8.9%
pr160-r7  setup repair to 0.15 ns (release layout)    41.4 / 41.7%  8.6 / 8.9%
========= =========================================== ============= ============

Over the seven routed layouts of the variant x4 spans 41.4 to 42.1% at the
typical corner and 41.7 to 42.4% at the slow corner, and idle 8.6 to 9.9%,
so x4 keeps 3.3 points of margin at the slow corner against a spread of 0.7
points between layouts, and idle 6.1 points against 1.0.

The clock power of each part before and after is listed below at the slow
corner in mW (``check-clock-power`` on runs g160-r4 and pr160-r7, extracted
wires).

========================================= ======================= =======================
Part                                      Release 1.5             Release 1.6
                                          full / x4 / idle        full / x4 / idle
========================================= ======================= =======================
``core_clk`` trunk                        0.213 / 0.213 / 0.213   0.131 / 0.131 / 0.131
``core_clk`` free-running branches        0.068 / 0.068 / 0.068   0.046 / 0.046 / 0.046
``core_clk`` root gates                   0.052 / 0.040 / 0.028   0.049 / 0.037 / 0.028
``core_clk`` gated trees and leaves       2.529 / 0.725 / 0.000   2.549 / 0.744 / 0.000
``lnk_in_clk`` trunk                      0.196 / 0.196 / 0.196   0.077 / 0.077 / 0.077
``lnk_in_clk`` free-running branches      0.054 / 0.054 / 0.054   0.046 / 0.046 / 0.046
``lnk_in_clk`` gates and gated trees      0.202 / 0.202 / 0.011   0.183 / 0.183 / 0.011
``lnk_out_clk``, gate to the output pad   0.037 / 0.037 / 0.037   0.021 / 0.021 / 0.021
``spi_sclk`` tree                         0.003 / 0.003 / 0.003   0.003 / 0.003 / 0.003
All clock trees                           3.354 / 1.538 / 0.610   3.105 / 1.288 / 0.363
========================================= ======================= =======================

The trunks and the forwarded clock give 0.22 mW of the 0.25 mW saved in
every workload, and the free branches the rest. The release layout holds
47 delay cells: 42 behind gates (0.045 mW in full load, 0.035 mW in x4,
none in idle at the slow corner), two ahead of the link receiver's port
registers and three on the forwarded clock (0.020 mW in every workload).
The distributor's gated tree carries two of the cells behind its gates and
rose from 0.287 to 0.347 mW in full load, which P1 costs in the units that
run in x4.

The units table of section 15.2 on the release layout reads, in mW at the
slow corner: lane 0 0.997 / 0.997 / 0.006, lanes 1 to 3 3.195 / 0.025 /
0.018, link 0.770 / 0.679 / 0.169, clock trunk 0.216, distributor 0.347 /
0.324 / 0.004, registers 0.047 / 0.047 / 0.036 and the other units 0.070 /
0.068 / 0.055 (full / x4 / idle).

The release layout's timing by class at the slow corner (wires at 1.12
times their capacitance) is: counter memory read data +0.187 ns, list
memory read data +0.315 ns, memory inputs and port gate enables +0.253 ns,
the trunk gates' enables +0.290 ns (list root gate), counter loop +0.212
ns, reset input +0.629 ns, and at the fast corner (0.88 times) hold +0.099
ns at the memory inputs, +0.115 ns at the output link and +0.102 ns at the
link inputs in scan shift. The slew at every trunk load stays at or under
0.142 ns on ``core_clk`` and 0.169 ns on ``lnk_in_clk`` (the pad's own
net), against 0.153 and 0.186 ns on release 1.5.

The ECO stage repairs the detailed routes to 12% under every antenna limit
(``antenna_route_margin``): on run pr160-r5 it added 11 bridges after the
hold rounds. The stricter deck with lowered limits (``make
GRADE_VARIANT=power grade-160-antenna-margin``) reads a worst gate of 175.9
of 200 (88.0%) on the release layout, input A of a ``sg13g2_nor2_1`` at
1,387, 1,657 um, against 199.4 on release 1.5.

15.6 Release
------------

Release 1.6 is the layout of run pr160-r7, which ``make grade-160-power``
builds from a clean checkout (final DEF sha256 081b4101...). Its sign-off
(``make signoff-160-power`` with ``--record`` on a clean clone of commit
d9b9e97) rebuilt releases 1.1, 1.2, 1.4 and 1.5 byte for byte on the way
and passed every check, and the own checks with it. The main figures are
listed below against release 1.5's; the standard cells are given as full
load / x4 / idle.

================================= ======================== ========================
Figure                            Release 1.5              Release 1.6
================================= ======================== ========================
x4 / full, typical and slow       43.8%, 44.1%             41.4%, 41.7%
Idle / full, typical and slow     12.5%, 12.7%             8.6%, 8.9%
Standard cells, typical (mW)      7.393 / 3.239 / 0.924    7.060 / 2.925 / 0.610
Standard cells, slow (mW)         5.908 / 2.606 / 0.751    5.643 / 2.356 / 0.502
Board power at idle, bit set      0.934 mW                 0.643 mW
Setup, slow / hold, fast          +0.172 / +0.076 ns       +0.193 / +0.096 ns
Latest ``core_clk``, func / shift 2.660 / 3.132 ns         2.813 / 2.957 ns
Stricter antenna deck, worst gate 199.4 of 200             175.9 of 200
Sign-off IR at full load          0.103% / 0.075%          0.117% / 0.074%
Own IR, 1.25 times the stream     0.321% / 0.223%          0.333% / 0.226%
Cells                             15,572 logic cells       15,572 logic cells
================================= ======================== ========================

Every aim of the release is met: x4 and idle under 42.5% and 11.0% at both
corners with every workload lower than release 1.5's, the board's idle
supply with the bit set under 0.85 mW, setup and hold above +0.10 and
+0.05 ns, and the stricter antenna deck's worst gate under 180 of 200. The
logic count, 15,572 cells, happens to equal release 1.5's, with 47 delay
cells added by P1 and the balancing chain's buffers gone. The four scan
chains hold 1,340, 1,340, 1,339 and 1,339
flops, BIST names a stuck bit in each of the ten memories, and lanes 1 to
3's memory pins stay quiet in x4. ``signoff run
signoff/zuera_160_power.toml --release`` on the record's commit (266cecf)
ended in ``SIGNOFF PASS`` with 32 checks, the record's 18 figures among
them. The kit's DRC runner with its extra rules and the stricter antenna
deck found no marker in the own cells and wires, and the same 3,655 in the
kit's pads, bond pads and SRAMs as on release 1.5.

16. Release 1.7: the derivative with margin
===========================================

Release 1.7 is the two-lane derivative of section 12 with margin on hold,
antennas and x4 power: release 1.3's netlist, function, die, pads and pin
order at 140 MHz, with a new clock structure and placement of the seldom
open clock gates. Release 1.3 stays buildable and signed off as it is. The
power check, its workloads, windows and corners are release 1.3's (sections
12.10 and 12.15), so that both releases stand on one method.

16.1 Where the derivative's clock power goes
--------------------------------------------

``make LEVEL=zuera_two_lane check-clock-power`` books the clock power of
release 1.3's layout by tree part, as section 15.1 describes for the grade.
The figures below are at the slow corner in mW, on the release layout
rebuilt by ``make two-lane`` (final DEF sha256 d8f339ed..., extracted
wires).

========================================= ===== ======= ======= ======= ======= ========= ========= =========
Part                                      Cells Wire    Full    x4      Idle    Idle wire Idle pins Idle cell
                                                (mm)
========================================= ===== ======= ======= ======= ======= ========= ========= =========
``core_clk`` trunk, pad to the root gates 9     3.37    0.131   0.131   0.131   0.063     0.019     0.050
``core_clk`` free-running branches        6     0.50    0.049   0.049   0.049   0.011     0.014     0.024
``core_clk`` root gates                   14    0.58    0.046   0.035   0.021   0.000     0.000     0.021
``core_clk`` trees below the root gates   127   18.88   0.841   0.343   0.000
``core_clk`` leaf gates and below         708   79.92   1.329   0.375   0.000
``lnk_in_clk`` trunk                      14    4.98    0.141   0.141   0.141   0.063     0.016     0.062
``lnk_in_clk`` free-running branches      10    1.22    0.049   0.049   0.049   0.018     0.011     0.020
``lnk_in_clk`` root gates                 10    0.48    0.021   0.021   0.011   0.000     0.000     0.011
``lnk_in_clk`` gated trees and leaves     259   26.53   0.114   0.113   0.000
``lnk_out_clk``, gate to the output pad   2     0.38    0.013   0.013   0.013   0.004     0.005     0.004
``spi_sclk`` tree                         17    3.32    0.007   0.007   0.007   0.004     0.000     0.002
All clock trees                                         2.740   1.278   0.423   0.164     0.065     0.194
Registers on free-running clocks (51)                   0.112   0.112   0.103
========================================= ===== ======= ======= ======= ======= ========= ========= =========

At the typical corner the same parts draw 3.502, 1.632 and 0.539 mW in
full load, x4 and idle, of which the ``core_clk`` trunk is 0.166 mW, its
free branches 0.063 mW, the ``lnk_in_clk`` trunk 0.178 mW and its free
branches 0.062 mW. At the slow corner the free-running parts (both trunks,
their free branches, the forwarded clock and the SPI tree) draw 0.39 mW in
every workload, and with the closed root gates' own power they make 0.42 of
idle's 0.55 mW.

The ``core_clk`` trunk runs 0.9 mm from the north pad down the spine to the
root gates' column at the core centre (881, 1162 um) through a
``sg13g2_buf_8``, and from there through a chain of seven buffers, four of
them ``sg13g2_buf_8``, to depth 8. The test clock gates take their clock at
depth 2, the lanes' and the list's root gates at depth 3, the distributor,
BIST, both FIFO gates of the core side and the register file's demand gate
at depth 5, the streamer at 7 and the register file's two record count
gates and the distributor's track gate at 8 and 9. The free-running
branches hang at depths 9 and 10. The chain beyond the lanes' tap draws
0.098 mW at the slow corner in every workload. Part of it is the tree
builder's balancing at the centre, and part is wire to four gates that the
placer put beside their registers, 0.3 to 0.5 mm north-east of the centre:
the entry FIFO's write side (1,235, 1,406 um), the register file's demand
gate (1,094, 1,546 um) and its two record count gates (about 1,100, 1,650
um). The first two stay closed in full load and x4, and the record count
gates clock 4 and 28 registers.

The ``lnk_in_clk`` trunk runs from the west pad (140, 1,122 um) to its test
multiplexer at the centre and from there to the transmitter's gate and the
output clock stop by the east pads, and back west to the link receiver's
slot gates at 470 to 500 um, whose clock passes 1.0 and 1.2 mm of
``sg13g2_buf_8`` wire (0.045 mW) after it has reached the centre. The slot
gates take their clock at depth 9 and 10 and the record FIFO's write side at
depth 6. The transmitter's registers and the output clock stop already
stand beside the output pads, and the forwarded clock is 0.38 mm long.

The root gates' trees in full load are listed below at the slow corner in
mW. Both lanes' root gates and the list root gate stay open in full load.

============================== ========= ===== ======= ======= ======= =========
Root gate                      Registers Cells Wire mm Tree    Leaf    Registers
============================== ========= ===== ======= ======= ======= =========
Lane 0                         753       207   27.40   0.282   0.570   0.639
Lane 1                         753       203   23.11   0.231   0.541   0.638
Merger and lists               633       196   24.95   0.238   0.136   0.169
Distributor                    128       30    2.93    0.056   0.047   0.086
Distributor track gate         16        3     0.20    0.019   0.000   0.071
Record FIFO read side          69        39    2.64    0.013   0.036   0.042
Record FIFO write side (link)  425       151   16.65   0.013   0.034   0.039
Link receiver frame            50        22    2.26    0.040   0.003   0.010
============================== ========= ===== ======= ======= ======= =========

In x4 lane 0's tree draws 0.28 mW above its leaf gates, 0.12 mW of it in
three ``sg13g2_buf_16`` that carry the clock 2.3 mm from the centre column
to the lane's memories, since the lane's pipeline holds a nibble record for
seven cycles and records come every 5.6 (section 12.15).

16.2 Units
----------

The units table of section 12.10 at the slow corner for release 1.3 (own
power check, mW) is listed below. The clock trunk unit holds the tree
buffers that drive more than one unit, the merger's and lists' tree among
them, and the units add up to the total within the rounding.

============== ======== ======== ======== ==========
Unit           Full     x4       Idle     x4 / full
============== ======== ======== ======== ==========
Lane 0         1.717    1.042    0.006    61%
Lane 1         1.636    0.008    0.005    0%
Link           0.685    0.606    0.152    88%
Clock trunk    0.490    0.307    0.307    63%
Distributor    0.352    0.257    0.007    73%
Merger         0.373    0.012    0.001    3%
Other units    0.161    0.079    0.068    49%
All            5.415    2.312    0.546    42.7%
============== ======== ======== ======== ==========

Power that x4 pays as full load does (the free-running parts, the link,
the distributor and lane 0's nibble 0) sets the ratio. A saving on a
free-running part counts in every workload, full load included, so 0.1 mW
moves x4 by about 1.1 points and idle by about 1.7 points at the slow
corner.

16.3 Candidates
---------------

The changes of section 15.3 are judged below for the derivative's
floorplan, with two that its figures add (P9 and P10). Savings are
estimated at the slow corner from release 1.3's figures, in mW for full
load, x4 and idle.

+-----+-------------------------------------+--------------------+-------------------------------------------------+-------+
| #   | Change                              | Saving (mW, full / | Cost                                            | Taken |
|     |                                     | x4 / idle)         |                                                 |       |
+=====+=====================================+====================+=================================================+=======+
| P1  | Trunk delay behind the gates on     | 0.03 / 0.03 / 0.05 | delay cells behind the distributor's two gates, | yes   |
|     | ``core_clk``                        | (half the chain's  | open in full load and x4 (about 0.015); the     |       |
|     |                                     | 0.098, less the    | gates' enables meet a clock up to 1 ns earlier  |       |
|     |                                     | cells behind)      |                                                 |       |
+-----+-------------------------------------+--------------------+-------------------------------------------------+-------+
| P2  | Transmitter and output clock stop   | 0                  | none; they already stand beside the output pads | no    |
|     | beside the output pads              |                    |                                                 |       |
+-----+-------------------------------------+--------------------+-------------------------------------------------+-------+
| P3  | P1 on ``lnk_in_clk``: the frame,    | 0.04 / 0.04 / 0.05 | delay cells behind the gates that open on every | yes   |
|     | write side and output gates take    | (2.2 mm of         | record (about 0.01); the slot gates keep their  |       |
|     | earlier trunk nets                  | ``buf_8`` wire)    | tap (see below)                                 |       |
+-----+-------------------------------------+--------------------+-------------------------------------------------+-------+
| P4  | Trunk buffers sized to their loads  | about 0.01         | slew at the trunks' loads held at 0.15 ns (slow)| yes   |
|     |                                     |                    | on the routed wires, sized to 0.14 ns on        |       |
|     |                                     |                    | estimates (K3)                                  |       |
+-----+-------------------------------------+--------------------+-------------------------------------------------+-------+
| P5  | Link test multiplexer beside the    | about 0            | the multiplexer already stands between the      | no    |
|     | receiver                            |                    | receiver and the transmitter                    |       |
+-----+-------------------------------------+--------------------+-------------------------------------------------+-------+
| P6  | Root gates nearer the clock pad     | 0.02 / 0.02 / 0.02 | both lanes' trees 0.4 mm longer, full load      | no    |
|     |                                     |                    | higher                                          |       |
+-----+-------------------------------------+--------------------+-------------------------------------------------+-------+
| P7  | Gate the free-running registers     | up to 0.10 in idle | synchronizers and pad captures; RTL change      | no    |
|     | (RTL)                               |                    |                                                 |       |
+-----+-------------------------------------+--------------------+-------------------------------------------------+-------+
| P8  | Free-running branches keep the      | 0.02 / 0.02 / 0.02 | their registers clock ahead of those that read  | yes   |
|     | early clock of P1 and P3            | (delay cells       | them; the hold repair pads those paths; the     |       |
|     |                                     | avoided)           | link receiver's port captures keep their delay  |       |
+-----+-------------------------------------+--------------------+-------------------------------------------------+-------+
| P9  | Seldom open gates in the root       | 0.04 / 0.04 / 0.04 | the entry FIFO's write side and the demand      | yes   |
|     | gates' column: the entry FIFO's     | (the rest of the   | gate's trees 0.4 mm longer (closed in full load |       |
|     | write side, the register file's     | chain beyond the   | and x4); the record count gates' trees longer   |       |
|     | demand and record count gates       | lanes' tap)        | (32 registers, once a record and once in 16)    |       |
+-----+-------------------------------------+--------------------+-------------------------------------------------+-------+
| P10 | Lane 0's gate beside its lane       | 0 / 0 / -0.05      | the 2.3 mm to the lane moves from the gated     | no    |
|     |                                     |                    | tree into the trunk, which also runs in idle;   |       |
|     |                                     |                    | x4 runs both                                    |       |
+-----+-------------------------------------+--------------------+-------------------------------------------------+-------+

The taken changes cost little in insertion, hold cells and setup, by
estimate from release 1.3's tree. P1, P3 and P9 return every moved gate's
first load to the tree builder's clock within 50 ps, so the gated trees'
insertion stays within that of the tree builder's tree on the new
placement (2.1 to 2.6 ns against the 3.5 ns limit). P8 clocks the 26
free-running ``core_clk`` registers and 24 ``lnk_in_clk`` registers up to
about 1 ns early, which the hold repair pays with a few tens of cells on
their paths; the port climb over full nets takes cells off the memory
inputs, where most of release 1.3's 516 hold cells stand. The moved gates'
enables meet a clock up to 1 ns earlier against setup slack of +1.24 ns or
more at the slow corner, and the ports that climb further lose setup at
the memory inputs, where release 1.3 kept +1.27 ns. Section 16.5 gives the
measured figures.

P1, P3, P4, P8 and P9 are layout changes, so no RTL change is needed and the
synthesized netlist is release 1.3's. The table's savings add up to 0.14 /
0.14 / 0.17 mW at the slow corner, which gives x4 about 41.2% and idle about
7.4% there, against release 1.3's 42.7% and 10.1%. The review found these
estimates high (design review, K1): the delay cells behind the
distributor's two gates cost about 0.04 mW in full load, not 0.015, and the
measured figures of each layout are those of section 16.5. The link
receiver's slot gates keep the tree builder's tap, since every trunk net
that they could take lies behind the link test multiplexer at the centre,
more than 400 um from them, and a net ahead of the multiplexer would bypass
the test clock (K2). A layout with the multiplexer in the west box
(P5) lengthened the link trunk by 0.5 mm and raised idle, so P5 stays out
(section 16.5).

Two margins are taken with them. Hold at the fast corner was +0.048 ns on
release 1.3, on a path from a counter memory's entry word register to the
same memory's ``A_DIN[13]`` in scan shift (lane 1, memory 1). The memory's
hold time at the fast corner is 0.38 ns, and the path holds no hold cell:
clock to output 0.15 ns, two gates and two buffers. The memory port gate's
climb up the tree, which buys that hold without cells, stopped two and
three levels up on nets with more than eight loads, where the grade's
settings pass over such nets (section 14.4). The flow then repaired hold to
0.08 ns on its plain extraction and read +0.064 ns after the reroute, while
sign-off takes 0.88 times that capacitance at the fast corner and read
+0.048 ns. The release's layout therefore lets the climb pass over full
nets towards a goal of 0.15 ns, times every corner on sign-off's scaled
capacitance, and repairs hold to 0.10 ns with later rounds to 0.08 ns, for
an aim of 0.07 ns. The nets passed over count against the climb's levels,
so it may walk six (design review, K4); where a port's next net up is out
of reach or the goal is not met, the ECO stage's margin gives the rest. The stricter antenna deck's worst gate was 197.9 of 200,
on a hold buffer's input between a slot word and the record FIFO, which
the ECO stage routes again after the global-route repair. The ECO stage
repairs the detailed routes to 12% under every limit, as on the grade
(section 15.4).

16.4 Plan and aims
------------------

The derivative's power variant (``make LEVEL=zuera_two_lane
VARIANT=power``, settings ``flow/levels/zuera_two_lane_power.tcl`` added to
the derivative's) builds P1, P3, P4, P8 and P9 and the two margins from
release 1.3's netlist and floorplan, with the clock tree stage of section
15.4 unchanged. The four seldom open gates join the root gates' column at
the centre before global placement, so that their enable logic is placed
beside them, and the tree builder's tree then needs no chain to reach them.
The link receiver's captures of ``lnk_in_valid`` and ``lnk_in_sop`` keep
their delay (section 15.4).

The aims are the release's: setup at least +0.30 ns and hold at least +0.07
ns in both modes, x4 at most 41.5% and idle at most 8.5% at both corners
with no workload higher than release 1.3's, the board's idle supply with
``CTRL.OUT_CLK_STOP`` set at most 0.60 mW, and the stricter antenna deck's
worst gate at most 180 of 200. The ratios of every routed layout of the
release are listed, so that their spread is seen against the 45% and 15%
limits.

16.5 Layouts
------------

Each layout below is a full run of the variant from release 1.3's netlist
(runs/, "Release 1.7"). The ratios are the own power check's at the typical
and slow corners; every run's workloads are below release 1.3's at both
corners, so each ratio counts.

========= ================================================= ============= ============
Run       Change                                            x4 / full     Idle / full
========= ================================================= ============= ============
tl-r7     release 1.3                                       42.5 / 42.7%  10.0 / 10.1%
tl17-r1   P1, P3, P4, P8, hold and antenna margins          41.9 / 42.0%  8.2 / 8.4%
tl17-r2   P9 and the port climb over full nets              41.1 / 41.3%  8.0 / 8.1%
tl17-r3   review fixes with the link multiplexer west (P5)  41.0 / 41.2%  8.3 / 8.4%
tl17-r4   review fixes K3 and K4 (release layout)           41.1 / 41.2%  8.0 / 8.2%
========= ================================================= ============= ============

Over the four routed layouts of the variant x4 spans 41.0 to 42.0% at the
slow corner and idle 8.1 to 8.4%, so x4 keeps 3.8 points of margin to the
45% limit against a spread of 1.0 point, and idle 6.8 points against 0.3.
Run tl17-r1 left x4 at 42.0%, above the aim, because the ``core_clk``
chain stayed to reach the four gates north-east of the centre; P9 took it
away in run tl17-r2.

The clock power of each part before and after is listed below at the slow
corner in mW (``check-clock-power`` on release 1.3's layout and on run
tl17-r4, extracted wires).

========================================= ======================= =======================
Part                                      Release 1.3             Release 1.7
                                          full / x4 / idle        full / x4 / idle
========================================= ======================= =======================
``core_clk`` trunk                        0.131 / 0.131 / 0.131   0.082 / 0.082 / 0.082
``core_clk`` free-running branches        0.049 / 0.049 / 0.049   0.046 / 0.046 / 0.046
``core_clk`` root gates                   0.046 / 0.035 / 0.021   0.036 / 0.031 / 0.021
``core_clk`` gated trees and leaves       2.170 / 0.718 / 0.000   2.205 / 0.708 / 0.000
``lnk_in_clk`` trunk                      0.141 / 0.141 / 0.141   0.079 / 0.079 / 0.079
``lnk_in_clk`` free-running branches      0.049 / 0.049 / 0.049   0.051 / 0.051 / 0.051
``lnk_in_clk`` root gates                 0.021 / 0.021 / 0.011   0.020 / 0.020 / 0.011
``lnk_in_clk`` gated trees and leaves     0.114 / 0.113 / 0.000   0.135 / 0.135 / 0.000
``lnk_out_clk``, gate to the output pad   0.013 / 0.013 / 0.013   0.016 / 0.016 / 0.016
``spi_sclk`` tree                         0.007 / 0.007 / 0.007   0.007 / 0.007 / 0.007
All clock trees                           2.740 / 1.278 / 0.423   2.677 / 1.174 / 0.314
========================================= ======================= =======================

The two trunks give 0.11 mW in every workload. The gated trees take back
0.06 mW in full load and 0.01 mW in x4, in the core's trees on the new
placement and the delay cells behind the link's frame and write side
gates, and the distributor's unit rose from 0.352 / 0.257 to 0.392 / 0.285
mW in full load and x4 with the delay cells behind its two gates (design
review, K1). The units table of section 16.2 on the release layout reads,
in mW at the slow corner: lane 0 1.659 / 0.989 / 0.006, lane 1 1.669 /
0.008 / 0.005, link 0.679 / 0.604 / 0.134, clock trunk 0.369 / 0.217 /
0.217, distributor 0.392 / 0.285 / 0.004, merger 0.392 / 0.014 / 0.001 and
the other units 0.185 / 0.087 / 0.068 (full / x4 / idle).

The release layout's timing by class on wires at 1.12 (slow) and 0.88 times
(fast) their capacitance is: counter memory read data +1.146 ns, list
memory read data +1.285 ns, memory inputs and port gate enables +1.485 ns,
the trunk gates' enables +1.206 ns (list root gate), counter loop +1.193
ns, and at the fast corner hold +0.116 ns at the memory inputs (release
1.3: +0.049 ns), +0.136 ns at the output link, +0.108 ns at the link
inputs in scan shift and +0.131 ns on the other core paths. The slew at
every load of a sized trunk buffer is at most 0.135 ns at the slow corner
on 1.12 times the capacitance. The pads' own nets read 0.154 ns on
``core_clk`` (release 1.3: 0.144 ns), as their load is the first trunk
buffer's input, now a ``sg13g2_buf_16``, and 0.162 ns on ``lnk_in_clk``.

The memory port gates climbed three to five levels; lane 0 memory 0's port
A stopped three levels up at -0.001 ns before repair, whose next net is
455 um away, and the ECO stage's hold repair padded it and the other
ports to the 0.10 ns margin. The stricter deck with lowered limits (``make
two-lane-antenna-margin``) reads a worst gate of 175.9 of 200 (88.0%) on
the release layout, input B of a ``sg13g2_nand2_1`` on BIST's port select
at 676, 1,577 um, against 197.9 on release 1.3.

16.6 Release
------------

Release 1.7 is the layout of run tl17-r4, which ``make two-lane-power``
builds from a clean checkout (final DEF sha256 806ed6ed...). Its sign-off
(``make signoff-two-lane-power`` with ``--record`` on a clean clone of
commit d554540) rebuilt release 1.3 byte for byte on the way, took release
1.3's power, board power and drops again on the counted SRAM basis, and
passed every check, and the own checks with it. The main figures are listed
below against release 1.3's; the standard cells are given as full load /
x4 / idle, and the drops as VDD / VSS on the counted basis.

================================= ======================== ========================
Figure                            Release 1.3              Release 1.7
================================= ======================== ========================
x4 / full, typical and slow       42.5%, 42.7%             41.1%, 41.2%
Idle / full, typical and slow     10.0%, 10.1%             8.0%, 8.2%
Standard cells, typical (mW)      6.763 / 2.876 / 0.673    6.673 / 2.741 / 0.535
Standard cells, slow (mW)         5.415 / 2.312 / 0.546    5.345 / 2.204 / 0.436
Board power at idle, bit set      0.698 mW                 0.560 mW
Setup, slow / hold, fast          +1.029 / +0.048 ns       +1.144 / +0.111 ns
Latest ``core_clk``, func / shift 2.118 / 2.635 ns         2.412 / 2.504 ns
Stricter antenna deck, worst gate 197.9 of 200             175.9 of 200
Sign-off IR at full load          0.075% / 0.060%          0.078% / 0.060%
Own IR, 1.25 times full load      0.135% / 0.128%          0.163% / 0.135%
Own IR, 1.25 times BIST           0.158% / 0.128%          0.156% / 0.123%
Own IR, 1.25 times the stream     0.220% / 0.204%          0.238% / 0.204%
Cells, final layout               16,419 standard cells    16,334 standard cells
================================= ======================== ========================

Every aim of the release is met: setup and hold above +0.30 and +0.07 ns in
both modes, x4 and idle under 41.5% and 8.5% at both corners with every
workload lower than release 1.3's, the board's idle supply with the bit set
under 0.60 mW, and the stricter antenna deck's worst gate under 180 of 200.
The synthesized netlist is release 1.3's, 10,951 logic cells. The final
layout holds 80 more clock buffers (1,136), 35 delay cells behind gates,
43 fewer hold cells (473) and 51 fewer repair buffers (2,408) than release
1.3's, with the fill, tap, pad and macro cells left out of the counts. The
four scan chains hold 965, 965, 964 and 964 flops, BIST names a stuck bit
in each of the six memories, and lane 1's memory pins stay quiet in x4. The
drops at full load and the stream rose by 0.01 to 0.03 points, as the top
buffer of lane 0's root gate tree between the lane's memories became the
worst pin, and every drop stays under 0.24%. The kit's DRC runner with its
extra rules and the stricter antenna deck found no marker in the own cells
and wires, and the same 3,693 in the kit's pads, bond pads and SRAMs as on
release 1.3.
``signoff run signoff/zuera_two_lane_power.toml --release`` on the
record's commit (ebb69f9) ended in ``SIGNOFF PASS`` with 32 checks, the
record's 18 figures among them.

17. Release 1.8: the mended RTL at every level
==============================================

Release 1.8 lays out the four-lane chip, the 160 MHz grade and the
two-lane derivative anew from one RTL, which holds the forwarded clock stop
of section 11 and four changes of function, each stated where its function
is described: the SPI slave's request handshake (section 2.1), the soft
resets' path into the link domain and the order of the crossing FIFOs'
sides (section 2.2), ``BIST_BUSY`` and the lists' flush from the take of
``CMD.BIST_START`` (section 4), and the core's copy of the link counters
(section 5.1). The die, pad ring, pin order, clocks, modes and limits of
each level are unchanged.

17.1 Cost
---------

At four lanes synthesis gives 5,438 registers, 80 more than release 1.5's
netlist. The link counter copy takes 64 of them, and its answer register,
the SPI slave's launch flag and 14 in the reset order take the rest. Those
14 run on the free clocks, as synchronizers and the requests' registers
must: the two link-domain synchronizers of the requests and the link
side's power-on reset synchronizer, the core's synchronizer of the FIFO
link side's reset, the two request registers, the FIFO sides' two reset
registers and the second core-side reset synchronizer. The boxes of free
registers by the core centre and the west pads (section 9.3) hold them
with the other free-running sinks.

17.2 Layouts
------------

The four-lane chip is a new run of its level. Its settings are those of the
grade's base layout (section 14.4) at 140 MHz: repairs on wires at 1.12 and
0.88 times the extracted capacitance, setup repair to 0.10 ns in the ECO
stage, the memory port gates' climb over full nets with no negative setup
left, the list memories' straps over both array halves from the grid stage
(release 1.4's change, section 13.2), and antenna repair on the detailed
routes to 12% under the limits (section 15.5). Releases 1.2 and 1.4 reached
the four-lane layout by two ECOs on release 1.1's; the new run needs
neither.

The grade and the derivative are their power variants (sections 15 and 16)
with their settings unchanged. One rule of the clock stage changed: a trunk
buffer that no size brings under the slew aim, because its wire alone takes
the slew past it, keeps ``sg13g2_buf_16`` and is reported, where the stage
stopped before. On the derivative one leaf buffer of the link clock's trunk,
reaching 370 um west and the output link's gates to the east, reads 0.157 ns
at its loads on estimates against the 0.14 ns aim.

A run of the four-lane chip with the grade's power variant settings (run
zp-t1) left one short after detailed routing, which the router did not
resolve in its iterations, and it was not pursued. The runs and their
figures are in the run record of release 1.8, and the release's figures in
the README.

