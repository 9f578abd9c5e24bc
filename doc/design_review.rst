.. ===========================================================================
.. design_review.rst  Faults found in the plan and their fixes
.. ===========================================================================

=============
Design review
=============

1. Scope
========

The plan was read by reviewers who had only the requirements and the plan.
They worked concrete cases through it and reported only faults that they
could show. A second reading of the plan added cases S1 to S5, the
first floorplan and sign-off runs found F1 and F2, and the power figures of
the signed-off layout at two corners found F3. The clock structure of
release 1.1 (specification, section 8) was reviewed apart from its design,
from the requirements and the new plan alone, with cases worked on a layout
built with it (run clock-c9); that review found C1 to C7. The plan of
release 1.2 (specification, section 11) was reviewed in the same way before
its RTL was written, from the requirements and the plan, with every case
worked cycle by cycle and run through a cycle model of the planned logic;
that review found E1 to E9. A state gate added afterwards to the unit, for
the idle power with the bit clear, was reviewed the same way and gave E10
and E11.

The plan of the two-lane derivative (specification, section 12) was
reviewed from the requirements and the plan alone, with its floorplan
figures checked against the first two-lane layout. That review found T1 to
T8. The section's outline, floorplan, grid and clock text had not been
written then and were not reviewed.

The plan of the 160 MHz speed grade (specification, section 14) was
reviewed from the requirements, the specification and the plan, with its
budgets recomputed from the memories' Liberty tables and timed on the
grade's first routed database (run g160-r1) at corner-scaled parasitics.
That review found G1 to G6.

The power recovery plan of release 1.6 (specification, section 15) was
reviewed from the requirements, the specification and the plan, with its
cases worked on the plan's first routed layout with every part of the
plan in (run pr160-r2), timed at the corner-scaled parasitics and compared
with release 1.5's layout. That review found H1 to H4.

The plan of release 1.7, the derivative with margin (specification,
section 16), was reviewed in the same way, with its cases worked on the
plan's first layout with every part of it in (run tl17-r2), timed at the
corner-scaled parasitics and compared with release 1.3's layout. That
review found K1 to K4.

The reset order of release 1.8 and its three other RTL changes (the SPI
request handshake, ``BIST_BUSY`` behind a clear and the core's copy of the
link counters; specification, section 2.2) were reviewed from the
requirements, the interface and the RTL, with the cases simulated on the
units. That review found M1 to M5.

Each fault is listed below with its failing case, severity, the fix taken
into the specification or the scripts, and the bench run, script or run
that covers it. Bench runs are named by their ``+test`` argument.

2. Findings
===========

The table lists every finding.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Each counter memory decided on its own flag. After an SWD folded, a
       later fail under it still counted its CSL up to the threshold, and the
       CSL folded with no unit entry. Every later fail on that CSL was lost.
     - serious
     - One decision per nibble record on all three words before any write.
       A fail under a folded structure changes no count and yields nothing.
       Memory 1 reads the CSL word and then the stripe word, so a lane takes
       one nibble record every two cycles.
     - ``fold_interaction``, ``forward``
   * - R2
     - A marker written after the last record of a step overtook cell
       entries still queued in the list, and unit entries of the next step
       overtook the marker.
     - serious
     - The marker is a barrier in both lists. A step's entries go out before
       its marker entry, and the marker entry before the next step's.
     - ``marker_order``
   * - R3
     - The SPI reset was released by a synchronizer on ``spi_sclk``, which
       idles between frames, so the first two bits after reset were lost.
     - serious
     - The SPI shift logic is reset while ``rst_n`` is low or ``spi_cs_n``
       is high and released by the falling edge of ``spi_cs_n``.
     - ``spi``
   * - R4
     - At two lanes two nibbles shared one nibble's counts, so two drivers
       in different mats folded as one unit. The 512x32 macro misses the
       clock.
     - serious
     - At two lanes each memory is split by nibble, with range checks on the
       indices. The 256x32 macro stays.
     - model unit test of the split; a two-lane synthesis if two lanes are
       ever built
   * - R5
     - The output link carries one entry per two records, but the planned
       full load made four entries per record, so the lists overflowed in
       about 3 us. A lost unit entry left its structure folded and every
       later fail under it unreported.
     - serious
     - One cell entry per record. A structure folds only while the merger
       grants unit room, so unit entries are never lost. Full load follows
       the tester's column-fastest order with reset thresholds.
     - ``workload`` (``lost_entries`` 0), ``overflow``
   * - R6
     - Counter memories laid across a lane column blocked every north-south
       route, left no halo, and put the planned root clock gates inside a
       macro.
     - serious
     - Lanes in four quadrants with upright memories around a macro-free
       cross. The clock trunk runs down the spine to root gates at the
       centre.
     - floorplan check script, placement picture, insertion-delay script
   * - R7
     - A lane was said to take one nibble record per cycle, but memory 1
       needs two reads per nibble record on its one read port.
     - moderate
     - One nibble record every two cycles, paced by the distributor. The
       record FIFO absorbs the 4-cycle closest spacing.
     - ``workload`` (``dropped_records`` 0)
   * - R8
     - The record path runs at the full rate in the x4 workload too, so x4
       within 45% of full load holds only if the shared units and the
       ungated trunk stay under about a quarter of full-load power.
     - moderate
     - Gating per stage and per FIFO entry in the shared units, checked at
       the first power estimate.
     - power check on the full, x4 and idle workloads at the typical and
       slow corners
   * - R9
     - Output-link hold at the fast corner was about 0.5 ns short with data
       and the forwarded clock through equal pads.
     - moderate
     - Delay on the data paths, paid from the setup margin.
     - sign-off timing at the fast corner
   * - S1
     - The streamer sent a step's cell entries only after the step's marker
       arrived. A long step with 300 isolated fails and no unit lost the
       last 45, with the output link idle.
     - serious
     - Cell entries go out whenever no unit entry of the step waits. The
       marker entry goes out once both lists reach their barriers. Entries
       carry their kind.
     - ``long_step``
   * - S2
     - Nothing said when the counter memories are cleared, so fold flags
       left from before a core reset or from the last device dropped new
       fails.
     - serious
     - The enabled lanes are cleared when a core reset ends, when a lane is
       enabled, on a host command and after BIST. Records taken during a
       clear are discarded and counted. Step markers keep the counts.
     - ``resets``, ``bist``
   * - S3
     - One reserved slot per list could not hold a second marker while the
       cell list was full, so the lists lost step alignment.
     - serious
     - Barriers are held in a queue of four per list, outside the memories.
       A marker that finds the queue full is skipped in both lists and
       counted, and the next marker entry reports the skip.
     - ``marker_order``
   * - S4
     - A stripe side count saturating at 255 equalled the fold code, so an
       unfolded stripe dropped its fails.
     - serious
     - Side counts saturate at 254. A folded stripe has 255 in both side
       bytes.
     - ``stripe_saturation``
   * - S5
     - Raising ``spi_cs_n`` right after the last bit reset the SPI side of
       the register handshake before the core had taken the write.
     - serious
     - The request toggle, address and data registers are reset by
       ``rst_n`` only and held until the next frame. ``spi_cs_n`` resets
       only the bit counter and shift registers.
     - ``spi``
   * - F1
     - With the middle strip at mid-height the north-east quadrant had
       about 600 um below the monitor keep-out, against 783 um for an
       upright counter memory and its halos, so lane 3 did not fit.
     - serious
     - The middle strip rests on the lower lanes, below mid-height, and
       the core is a little taller than 3:2 at the same area.
     - floorplan check script
   * - F2
     - A list memory standing back to back with a counter memory left
       0.3 um between their edge wells, which the kit's well rule reads as
       wells of different nets.
     - moderate
     - 1.8 um between the two memories, taken from the channels.
     - sign-off drc
   * - F3
     - Power at the slow corner put the x4 workload at 44.1% of full load,
       0.9 points under its 45% limit, and two routed layouts of the same
       RTL differed by 1.3 points. The registers' demand gate opened for
       every record (two cycles each) to count ``RECORDS``, 0.16 mW in every
       workload.
     - moderate
     - ``RECORDS`` counts in a four-bit prescaler on a gate of its own, and
       its upper 28 bits step on the prescaler's carry at the same edge. A
       record no longer opens the registers' demand gate.
     - own power check at both corners, unit bench ``tb_spi_regs``
       (``RECORDS`` at 31 and 32), ``workload``
   * - C1
     - Memory port gates whose clock input climbed to a long net (lane 1
       memory 0 ports on a net of 1,173 um, lane 0 memory 0 ports on a net
       driven 961 um away) had 0.140 to 0.143 ns of slew at their clock
       pins at the typical corner, 7 to 10 ps under the limit of 150 ps.
     - moderate
     - A slew guard on each climb step and a reach counted to the net's
       driver were tried (run clock-c14). The list memories' gates could then not
       climb at all and hold cells rose from 561 to 947, so the climb rule
       stays as it was. The clock-pin slew stays held by sign-off's
       ``clocks`` group, and its margin is listed as open.
     - sign-off ``clocks``, ``make clock-trace``
   * - C2
     - Free-running clock power rose: with the link multiplexer in the
       middle, the link clock's ungated tree ran from the west pad to the
       middle and back (0.193 to 0.232 mW idle, typical), and the trunk kept
       ``sg13g2_buf_16`` cells that run in every workload.
     - moderate
     - Every ``sg13g2_buf_16`` ahead of the clock gates is taken down to
       ``sg13g2_buf_8``. The multiplexer stays in the middle: at the west
       end its registers came 0.82 ns after the core registers in scan
       shift and the tree stage added 681 hold cells against 172 (run clock-c12).
     - own power check at both corners
   * - C3
     - Six of 20 memory ports stopped climbing short of their hold goal
       (full fanout, no cell within reach), and 251 hold cells stayed on
       memory inputs while the plan said none would.
     - minor
     - The specification says that a port whose climb stops short keeps
       hold cells.
     - ``make clock-trace`` (hold census)
   * - C4
     - The delay cells put behind the scan input pads were cut off when the
       chains were stitched again, which moves each chain's first flop, and
       the repair padded the new first flops again (-2.03 ns at the new head
       of chain 3).
     - minor
     - The input padding runs after the chains are stitched again.
     - clock tree stage log, ``make clock-trace`` (hold census)
   * - C5
     - ``lnk_out_clk`` is driven by a leaf of the link clock's tree at the
       east pad, not by the multiplexer's output as the plan said.
     - minor
     - The specification describes the forwarded clock as a leaf of that
       tree. The output link's setup and hold are timed from that pin.
     - sign-off ``slack``
   * - C6
     - The ECO stage trimmed hold cells on the extraction before its own
       route, and after that route a link input was left at 0.003 ns of hold
       in scan shift. A second round repaired only the pins under the floor
       and did not check again after its own route.
     - minor
     - Rounds go on, one delay cell ahead of each short pin, until hold stays
       above 0.06 ns after their own route, three rounds at most.
     - ECO stage log, sign-off ``slack``
   * - C7
     - The latest ``core_clk`` pin is now in scan shift (2.986 ns, a link
       register through the test clock gate), and the own insertion check
       read only the functional mode.
     - minor
     - The own insertion check runs in both modes.
     - ``make check-clock``
   * - E1
     - The link reset set the gate's enable register asynchronously. With the
       bit set and the clock stopped, a reset landing in the gate latch's
       setup and hold window at a rising edge (0.1 to 0.3 ns of the 10 ns
       period) lets the latch open late, and the pad's high phase is cut
       short, down to a runt.
     - moderate
     - ``clock_on`` and ``start_ready`` have no asynchronous reset. The reset
       clears ``idle_count``, so both load 1 on the next edge, and the clock
       starts on the second edge after the reset asserts.
     - clock-stop bench, phase monitor in every run; sign-off ``slack``
       (gating check on the new gate)
   * - E2
     - The new flops stitched next to their neighbours would all land on the
       two chains that hold transmitter and register flops (1,339 and 1,343
       against 1,338), and an append could end a chain on the synchronizer's
       first stage.
     - moderate
     - The ECO stitches the seven flops so that the chains hold 1,339 and
       1,340 flops and no chain ends on a first stage.
     - own floorplan and scan shift checks on the ECO layout, sign-off
       ``crossings``
   * - E3
     - The crossing of the new bit into the link domain had no constraint.
       Timed as a path between 7.142 ns and 10 ns clocks it fails setup, and
       the functional constraints of release 1.1 cannot name it without
       breaking the release 1.1 flow.
     - moderate
     - A constraint file of release 1.2, read after the functional one,
       bounds it like the other core-to-link crossings, and the release 1.2
       configuration lists it as a synchronizer crossing.
     - sign-off ``constrained``, ``exceptions`` and ``crossings`` of release
       1.2; release 1.1 placed checks
   * - E4
     - The plan clocked every new register from the link clock, the control
       bit included. On a link clock it would load stale write data after a
       ``CTRL`` read.
     - moderate
     - The control bit stands beside ``CTRL.LINK_RST`` on the gated register
       clock and reset; only the unit's registers are on the link clock.
     - sign-off ``equiv`` and ``rtl``; clock-stop bench, ``CTRL`` reads
   * - E5
     - The locked bench never sets the bit, and its clock monitor fails once
       the clock stops, so no run could show the bit's function or give the
       bit-set power figures.
     - serious
     - A clock-stop bench of its own sets the bit and checks the edge rules,
       the bit changes and each reset in mid-entry, and a power bench runs
       the three workloads and an entry stream with the bit set.
     - clock-stop bench, its mutant run, own bit-set power run
   * - E6
     - ``CTRL`` is written whole, so a soft reset written as in release 1.1
       clears the bit, and the clock runs for good afterwards.
     - minor
     - The interface and the specification say that soft resets are
       written with the bit (0x6 then 0x4).
     - clock-stop bench, link reset case
   * - E7
     - Two rows of the plan's table were false at their edges: a clear
       reaching the link domain at the edge where the gate closes leaves one
       missing edge, and ``CTRL.CORE_RST`` does not reset the gate, so the
       first entry after it gets the preamble.
     - minor
     - The rows state both.
     - clock-stop bench, bit changes and core reset cases
   * - E8
     - Gates of release 1.1 that drive nothing after the cones are copied
       serve no function.
     - minor
     - Taken in another way: the patch is found by comparing signatures of
       the two netlists and moves only input pins, so no release 1.1 gate is
       left driving nothing and no cell is removed.
     - sign-off ``frozen`` and ``structure`` of release 1.2
   * - E9
     - The plan took the new gate's test enable from ``test_mode``, unlike
       every other gate, which leaves its enable path untestable by scan.
     - minor
     - The gate takes ``scan_en``. The clock passes in scan shift and follows
       its enable register in capture.
     - own scan shift check on the ECO netlist
   * - E10
     - With the state gate's enable made of the state alone, the two
       registers without a reset start unknown, the gate's output goes to
       unknown on every edge, and the kit's own flip-flop models keep an
       unknown value on such an edge, so ``lnk_out_clk`` stayed unknown in a
       gate-level simulation with those models.
     - moderate
     - The state gate is open in reset, so the registers load known values
       from real edges. ``clock_on`` left the enable, since ``start_ready``
       at 1 implies it.
     - clock-stop bench with the probe's power-up state and the mutation run
       (the reset term removed fails); the release 1.2 netlist on the kit's
       own cell models (``kit-models``: BIST, scan shift and the eight
       clock-stop runs, nothing unknown after reset; the gate's enable held
       low shows the case)
   * - E11
     - The specification and the frozen table's reason still described one
       gate and its registers on the link clock.
     - minor
     - Section 11.3 describes the state gate and its reset behaviour.
     - document
   * - T1
     - The two-lane x4 estimate of 43.7% at the slow corner keeps 1.3
       points, and the ranges of the estimate's own assumptions take it
       over 45%. The margin rests on about 0.46 mW of merger activity in full
       load that writes almost nothing, and no power run of the level backs
       the estimate.
     - serious
     - Section 12.10 records the full-load merger activity as a dependency
       of the x4 margin, which later gating must not remove without
       measuring x4 again. The own power check on the level's layout
       decides.
     - own power check on the two-lane layouts (``check-power``): x4
       43.1% (run tl-r5) and 43.8% (run tl-r6) at the slow corner
   * - T2
     - At two lanes the reset ``GEOM`` maps banks 0 to 7 only. Full load in
       bank 8 is unmapped and yields a cell entry with mask 0xFFFF for every
       record, twice what the link carries, so about half the cell entries
       of banks 8 to 15 are lost. No run left bank 0.
     - moderate
     - At two lanes the reset value of ``GEOM`` maps 16 banks.
     - two-lane bench, full load across the boundary of banks 7 and 8
   * - T3
     - The interface and sections 3.4 and 3.9 were wrong at two lanes. With
       mask 0x0011 and T\ :sub:`swd` at 1, nibble 0 folds an SWD and nibble
       1 of the same lane folds it again with a second unit entry, where
       both documents predicted filtering. The interface gave four-lane
       values for ``ID`` and the BIST duration, and 3.9 ``LANES``-many unit
       entries per record.
     - moderate
     - Interface 8.2 and specification 3.4 are worded per nibble. The
       interface gives the two-lane ``ID``, BIST duration, bits that read 0
       and index limits, and 3.9 one unit entry per live nibble.
     - document; two-lane bench runs ``nibble_fold``, ``bist`` and ``spi``
   * - T4
     - Sections 4 and 12.6 said that BIST keeps the supply current below
       full load. In the list pass both list memories take one access per
       cycle, about 13.4 mW at the slow corner from the kit's Liberty
       energies, against about 11.9 mW of core supply at full load at two
       lanes.
     - moderate
     - The claim is withdrawn. The integration notes give BIST's supply
       current and the static IR drop at that current as estimates.
     - document (estimate; no power or IR run at BIST)
   * - T5
     - Section 12.1 said that probes work unchanged at two lanes. The
       latency probe of section 10.2 keys its queues by lane, so at two
       lanes it files lane 0's nibble 1 as nibble 0 and fails.
     - minor
     - 12.1 is corrected, and 12.4 names the level's own latency probe and
       the late list write that its sign-off configuration plants.
     - ``two-lane-probes``; planted late list write of the two-lane
       sign-off configuration
   * - T6
     - Section 12.2 said that a record gives the same entries at two lanes
       as at four. A cell list slot freed between phases 1 and 3 keeps a
       cell entry that four lanes lose, and unit room falling between
       *T*\ +5 and *T*\ +7 holds nibble 1 one short of the fold that four
       lanes make.
     - minor
     - 12.2 states that it holds while unit room is high and the cell list
       has room.
     - ``overflow`` at both lane counts, checked by conservation
   * - T7
     - On the two-lane die the 21 west pads fill 1,680 of 1,687 um, so
       IOVDD and IOVSS abut their neighbours, against the pad ring rule of
       section 9.5.
     - minor
     - On a side too short for an even spread, the floorplan sets each
       supply pad off its neighbours by a 1 um I/O filler.
     - floorplan of the two-lane level (run tl-r6); the four-lane floorplan
       database is unchanged
   * - T8
     - Section 9.5 gave the die as 2,046 by 2,766 um, with 2,126 um between
       corner cells, where section 9.1 and the layout have 2,026 by
       2,762 um (2,122 um).
     - minor
     - 9.5 is corrected.
     - document

   * - G1
     - The reset class's worst path, ``rst_n`` to the test input of the link
       reset's bypass multiplexer, carries 2.94 ns of shift-mode removal
       padding and had +0.119 ns of its 6.25 ns bound after routing (about
       0 ns at the slow corner's wire scaling), where the plan claimed more
       than 0.3 ns. The padding has 0.59 ns of removal slack in shift mode.
     - moderate
     - The ECO stage's trim of hold cells steps the padding down; after it
       the class stands at +1.363 ns (run g160-r1, final stage) and +0.935
       ns on the release layout (run g160-r4). Section
       14.4 states the class's figure after the ECO stage, and the class
       report is read at every stage.
     - sign-off ``slack`` (path delays, slow), ``scripts/path_classes.tcl``
       on the final stage
   * - G2
     - The read-data budgets started from the memories' smallest
       clock-to-output (5.25 ns), where their real load gives 5.35 ns,
       5.62 ns late: 0.09 ns for wire on the counter memories, not 0.17.
       The loop's scan flop setup is 0.54 ns at its input slew, and the
       enables' setup reaches 0.97 ns. The list unit gate climbed 0.735 ns,
       over the stated lead ceiling of 0.7 ns, and the ceiling's real bound,
       the port gates' own enables, was in no class.
     - minor
     - Section 14.3 restates the budgets at the real load and slew. The
       climb takes back a move that leaves the port's inputs or its gate's
       enable under 0.2 ns of slow setup (``memory_setup_floor``), and the
       gates' enables count with the memory inputs' class.
     - ``4_cts`` log (lead and setup per port), ``path_classes.tcl``
   * - G3
     - Section 14.4 said the loop, crossings, reset and ports had more than
       0.3 ns at the tree; the output link had +0.002 ns there, and after
       routing the loop, output link and SPI input stood at +0.08 to +0.12
       ns. The list ports were said to meet hold without hold cells, but
       their climb ended at 0.018 and 0.074 ns of the 0.10 ns goal, and two
       counter ports at 0.009 and 0.049 ns.
     - minor
     - Section 14.4 quotes the figures after the ECO stage and says that a
       port short of the hold goal keeps hold cells.
     - ``path_classes.tcl`` on each stage, sign-off ``slack``
   * - G4
     - Section 14.5 scaled every power term by 160/140. The counted SRAM
       power and most per-record switching follow the record rate, which is
       the same at both clocks, so full load grows less; BIST's list pass,
       which takes both list memories every cycle, grows fully. The idle
       ratio, which is almost all free-running clock, rises rather than
       staying put. The entry stream's drop, the largest of release 1.4,
       was not among the grade's runs.
     - minor
     - Section 14.5 gives the measured figures and their cause; the grade's
       IR runs add the entry stream at its power and at 1.25 times it.
     - ``check-power``, ``grade-160-board-power``, ``grade-160-ir``
   * - G5
     - Section 14.5 cited a section that did not exist. The sign-off
       configuration named release 1.4's ``macro_mw`` as the grade's own.
       The integration notes gave only 140 MHz figures for the clock and
       BIST, and the interface 5.6 core cycles per record.
     - minor
     - Reference fixed; ``macro_mw`` taken from the grade's own sign-off
       run; the integration notes and the interface give the grade's
       figures.
     - ``grade-160-sram-signoff``, document
   * - G6
     - At 6.25 ns against the link's 10 ns the two clocks' edges repeat
       every 50 ns, so the bench meets the link data at five core phases
       only, where 7.142 ns sweeps the whole period.
     - minor
     - The grade's probe runs add the workload at 6.21 ns, whose edges
       sweep the period; the locked bench stays at 6.25 ns.
     - ``grade-160-probes`` (workload at 6.21 ns)

   * - H1
     - The clock stage gave up adding delay cells behind a moved gate once
       the longest cell that did not overshoot by 30 ps was placed, with
       no error, and the shortest cell (sg13g2_buf_2) takes more than
       twice that. On run pr160-r2, 7 of 33 moved loads were left 39 to
       76 ps early at the tree, the moved ``core_clk`` gates' first loads
       stood -0.062 to +0.032 ns from their aims on extracted wires, and
       the two stages of one entry FIFO synchronizer got delay chains of
       their own and clocked 0.116 ns apart (capture hold +0.093 ns).
     - moderate
     - Each step takes the cell that ends nearest the aim without passing
       it by more than the tolerance, down to ``sg13g2_buf_1``. The stage
       prints every moved load's error and stops with an error when one
       ends outside the tolerance, which is 50 ps, since the smallest cell
       gives about 70 ps at the slow corner and about 100 ps where it
       drives the ``lnk_out_clk`` pad; where the steps end outside half of
       it, one added cell takes the size that ends nearest. Registers on
       one trunk net move as one group behind one chain.
     - clock stage logs of runs pr160-r4 to r7 (every error within 50 ps);
       the stage stopped once at 30 ps on four loads and once at 40 ps on
       the forwarded clock's gate before the tolerance was set
   * - H2
     - The trunk buffers were sized to 0.15 ns of slew at their loads, but
       on run pr160-r2 eight loads on one sg13g2_buf_8 at 600 to 700 um
       (four lane gates among them) saw 0.188 to 0.194 ns at the slow
       corner: the sizing kept sg13g2_buf_8 when that missed, the 400 um
       reach was counted to the nearest cell on the net rather than to
       its driver, and a tap took loads until it held eight.
     - minor
     - The reach is counted to the tap's driver, a tap ends with at most
       seven loads, and the sizing goes up to ``sg13g2_buf_16`` and stops
       with an error where that still misses the limit.
     - clock stage log of run pr160-r3; trunk slew on the release layout
       at 1.12 times capacitance in the run record
   * - H3
     - Section 15.3 booked P1 at 0.12 / 0.12 / 0.13 mW (full / x4 / idle)
       from about 40 delay cells. Run pr160-r2 holds 65; the 22 ahead of
       free branches and trunk registers draw 0.088 mW in every workload,
       and those behind gates that stay open add 0.038 (x4) and 0.059 mW
       (full). The ``core_clk`` parts saved 0.051 / 0.077 / 0.100 mW. A
       free-running saving also comes off full load, so 0.1 mW moves idle
       by about 1.5 points, not 1.7.
     - minor
     - Section 15 gives the measured saving of every part on both
       releases and corrects the rule. The aims still hold.
     - ``check-clock-power`` and ``check-power`` on releases 1.5 and 1.6
   * - H4
     - Section 15.3 said that register arrivals, skew and insertion stay
       unchanged and that the trunk's 0.92 ns to the earliest gate stays.
       On run pr160-r2 the latest ``core_clk`` register is at 2.990 ns in
       func and 3.098 ns in shift (release 1.5: 2.774 and 3.283 ns), the
       register window grew from 0.522 to 0.646 ns at the slow corner, and
       the lane gates take their clock at 0.64 ns. Part of it is the tree
       builder's own tree on the new placement, which P1 returns each load
       to, not release 1.5's.
     - minor
     - Section 15 states the release's measured insertion, register
       window and gate clocks at both corners in place of "unchanged".
     - own clock check in both modes; sign-off clocks and slack
   * - K1
     - Section 16.2 gave 1.9 points of idle for 0.1 mW saved on a
       free-running part, where the saving also comes off full load and
       moves idle by 1.7 points at the slow corner. Section 16.3's savings
       added up to 0.14 / 0.14 / 0.17 mW, not the 0.13 to 0.15 mW stated,
       and run tl17-r2 saved 0.081 / 0.108 / 0.112 mW (idle 8.1% against
       the estimated 7.5%), as the distributor's two gated trees rose from
       0.075 to 0.115 mW in full load against the 0.015 mW estimated.
     - minor
     - Rule and sums corrected; section 16.5 gives each layout's measured
       figures and the distributor's cost.
     - ``check-power`` and ``check-clock-power`` on every layout of the
       release
   * - K2
     - Section 16.3 said that P3 lets the link receiver's slot gates tap
       the trunk before it reaches the centre. Every trunk net that the
       clock stage lets them take lies behind the link test multiplexer at
       the centre, 597 to 621 um from them against the 400 um reach, so on
       run tl17-r2 slots 1 to 3 kept the tree builder's tap at 1.777 ns,
       behind two buffers that serve only them (0.017 mW in idle).
     - minor
     - Section 16.3 describes the slot gates as built. The multiplexer in
       the west box (P5, run tl17-r3) brought them within reach but
       lengthened the link trunk by 0.5 mm and raised idle from 8.1 to
       8.4%, so it was not taken.
     - runs tl17-r2 and tl17-r3, ``check-clock-power``
   * - K3
     - P4 holds 0.15 ns of slew at the trunks' loads at the slow corner,
       but sizes on placement estimates. On run tl17-r2 at 1.12 times the
       extracted capacitance a load behind a sized free-branch buffer read
       0.158 ns, and the ``core_clk`` pad's net 0.154 ns (release 1.3:
       0.144 ns), since the first trunk buffer was taken up to
       ``sg13g2_buf_16``, whose input loads the pad more.
     - minor
     - The derivative sizes to 0.14 ns on estimates. Section 16.5 gives
       the slews on the release layout at 1.12 times the capacitance, the
       pad's own net apart, as its load is the first buffer's input.
     - STA query of the trunk slews on the release layout
   * - K4
     - The memory port gates' climb counts the nets it passes over against
       its limit of four levels, so on run tl17-r2 six of ten ports ended
       under the 0.15 ns goal before repair and three under zero (lane 0
       memory 0 port A -0.001 ns, the list memories -0.052 and -0.124 ns).
       The aim of +0.07 ns was then met by the ECO stage's margin alone,
       with 446 hold cells against release 1.3's 437.
     - minor
     - The derivative's climb walks up to six levels. On the release
       layout (run tl17-r4) the list ports end at +0.031 and +0.021 ns
       before repair and lane 0 memory 0's port A at -0.001 ns, whose next
       net up is 455 um away, so section 16.3 states that the ECO stage's
       margin of 0.10 ns gives the rest of the aim.
     - clock stage log of the release layout; sign-off slack
   * - M1
     - ``CTRL.LINK_RST`` set and cleared while ``lnk_in_clk`` was stopped
       reset and released the record FIFO's read side although the link
       side never went through reset. After the restart the read side took
       11 stored records again, ``LINK_READY`` stayed 1 and the entries
       waiting to be sent were sent.
     - serious
     - Each soft reset reaches the link domain as a request that stays set
       until the core has seen the link side in reset, and the core sides
       follow the request.
     - ``tb_reset_order`` runs ``link_stop``, ``link_slow``
   * - M2
     - A ``CTRL.CORE_RST`` whose link-side reset landed after the core sides
       had been released (link clock stopped after one edge, or at 500 kHz)
       jumped the record FIFO's write pointer in front of the running
       distributor, which took three never-written records.
     - serious
     - The request of M1, and the distributor and streamer held from the
       take until the request has ended.
     - ``tb_reset_order`` runs ``core_stop_after_edge``,
       ``link_stop_after_edge``, ``core_slow``
   * - M3
     - ``CTRL.CORE_RST`` set and cleared while ``lnk_in_clk`` was stopped
       never reset the entry FIFO, and four entries written before the
       reset left after it.
     - moderate
     - The request of M1.
     - ``tb_reset_order`` run ``core_stop``
   * - M4
     - Section 2.2 said that the distributor takes no record in core reset,
       but it took one whole record on the first core edge after the take,
       before its hold, which followed the request register, had risen.
     - minor
     - The hold includes the ``CTRL`` bits themselves.
     - ``tb_reset_order`` run ``core_backlog`` (no record taken in core
       reset)
   * - M5
     - Interface 5.2 defined ``CLEARING`` as a clear requested or running,
       but a clear requested during BIST reads 0 until BIST ends (0xF24).
     - minor
     - The field's meaning states the exception.
     - interface, section 5.2

3. Checked and not taken as faults
==================================

The pad count (64, with five core pairs per rail), the macro area
(0.956 mm\ :sup:`2`), the core outline at 53% utilization, the two-deep
forwarding window, the counter read cycle (about 6.1 ns of 7.142 ns with
on-chip variation and setup), the 1.6% drop figure and launching
``spi_miso`` on the rising edge were recomputed and hold.

In the plan of release 1.2 the preamble of exactly two edges, the postamble
of exactly four, the two-cycle delay of an entry after a stop, back-to-back
entries, an entry arriving in each cycle of the postamble and just after
the gate closes, the bit changed at each beat, each reset in mid-entry, scan
shift, BIST with the bit set, the gate's enable timing (about 10 ns against
0.26 ns) and the locked bench with the bit clear were worked through and
hold. The power targets with the bit set were estimated to hold with margin
(idle about 0.76 mW, x4 I/O supply 0.05 to 0.2 mW, typical corner), and the
output hold at the fast corner to fall to about -0.09 ns without delay cells
on the data outputs.

In the plan of the two-lane derivative the two nibbles of a lane on one
counter word, full rate with mask 0xFFFF, a fold by nibble 0 with nibble 1
behind it, each reset in mid-traffic, ``LANE_EN`` bits 2 and 3, the BIST
order and result bits, the power arithmetic of section 12.10, the pad ring
and the keep-out against the smaller core, IR drop to the west lanes, the
latency of each nibble's entries and the index limits at the edge and one
above were worked through and hold.

In the plan of the 160 MHz grade the clock slew at the memory port gates
(at most 0.116 ns at the typical corner against 150 ps), the fanout of the
clock nets after the climb (none over eight), the two ports of a counter
memory clocked at different levels (the closest write and read of one word
are two cycles apart), hold at the fast corner, every crossing and the FIFO
and snapshot timing at 6.25 ns, BIST's enable pin, the benches' period
arguments, the ten-cycle latency and the record rate at 6.4 cycles were
worked through and hold.

In the power recovery plan of release 1.6 the ratio arithmetic at both
corners (every workload below release 1.5's, so the ratios count),
insertion and hold in both modes, the moved gates' enable timing at 6.25
ns (worst the list root gate, +0.387 ns setup at the slow corner), the x4
quiet pins with the delay cells behind the lane gates, the static drop with
the moved trees (0.221% at 1.25 times full load), the output and input
link timing, scan shift and capture with the test gates moved, and fanout
and crossings were worked through on run pr160-r2 and hold.

In the plan of release 1.7 the ratios at both corners (every workload
below release 1.3's), hold at the fast corner in both modes with the early
free branches (+0.110 ns func, +0.083 ns shift on run tl17-r2), release
1.3's hold path and its cause, the port skew of the link inputs' captures
(0.122 ns against 0.5 ns), the moved gates' enables (worst the list root
gate, +1.140 ns setup at the slow corner; the gates moved to the centre
column +1.272 ns and more), lane 1's quiet memory pins in x4, the static
drop at 1.25 times full load (0.137% against release 1.3's 0.108%),
insertion (2.504 ns func, 2.572 ns shift), removal at the fast corner, the
restore tolerance, scan chain balance, capture timing and the board's idle
supply with the bit set (0.558 mW) were worked through on run tl17-r2 and
hold.

In the RTL of release 1.8 sixty ``CTRL`` values (each bit alone, both, one
held while the other changes) at the SPI frame spacing with core periods of
6.25 to 10 ns and link periods of 10 to 40 ns, a 20 ns ``rst_n`` pulse
inside either soft reset, 400 random SPI frames at the least spacing with
``core_clk`` at 20 to 160 MHz (and stopped), BIST started during a clear,
and the link counter copy after timed-out reads and link resets were
worked through in simulation and hold.
