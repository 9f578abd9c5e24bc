.. ===========================================================================
.. release_1_8.rst  Release 1.8, the mended RTL at every level
.. ===========================================================================

=============================================
Release 1.8, the mended RTL at every level
=============================================

Release 1.8 mends four faults of the RTL that releases 1.2 to 1.7 read and
lays out the four-lane chip, the 160 MHz grade and the two-lane derivative
anew from the mended RTL (Zuera-RA specification, section 17). ``make
signoff`` builds, checks and signs off the three levels from a clean
checkout.

.. image:: ../doc/layout.png
   :width: 320px
   :alt: Final layout of zuera, release 1.8

1. Faults and their tests
=========================

Each fault was shown on the RTL of releases 1.2 to 1.7 (``rtl/`` at commit
55adc76 with release 1.2's patch) by a test written before the mend, and the
same test passes on the mended RTL. The port bench runs at both lane counts
and at 7.142 and 6.25 ns, in the simulator and in the sign-off's Verilator
build; the unit benches model the spread of a register clear or of a copy's
bits in the bench.

=============================== ================================================== ===========================
Fault                           Failing line on the earlier RTL                    Mended RTL
=============================== ================================================== ===========================
Second SPI read with            the second read of ID gave 0x00000F21, expected 0  0 from both reads; only
``core_clk`` stopped            (0x00000321 at two lanes)                          the first of two writes
                                                                                   carried out
``BIST_BUSY`` behind a clear    STATUS reads 0x00000F22, expected 0x00000F26       0xF26 (0x326)
                                (0x322 at two lanes)
Core reset into the link domain 30 never-written entries, 31 link edges inside a   0 of 13,801 checks fail
                                clear (set 0.45 to 1.90 ns ahead of the take)
Link counter read on timeout    70 of 205 reads a mix, such as 0x0108 between      205 reads of the last copy
                                0x00FF and 0x0100
=============================== ================================================== ===========================

The crossing check with the narrowed entries (specification, section 2.2,
and the sign-off configurations) was run on a netlist of the earlier RTL,
synthesized and floorplanned at the four-lane level: it failed with 81
crossings that no entry takes, among them ``u_regs.ctrl_core_rst`` into
``u_fifo_link_reset.stage1`` and ``stage2`` and ``u_link_snapshot.held``
into ``u_regs.ack_rdata``. On the mended layouts it passes 15 of 15. The
check does not follow a reset's assertion through a reset synchronizer
into the registers behind it, so the reset order bench carries that part.

2. Review and the second reset order
====================================

The first mended reset order took the ``CTRL`` bits straight into the link
domain's synchronizers. An independent review from the requirements, the
interface and the RTL showed, in simulation on the units, that a soft
reset set and cleared while ``lnk_in_clk`` was stopped or slow could
release a FIFO's core side although the link side never went through
reset, so that stored records were taken again, never-written records
were taken, or the entry FIFO was never emptied (Zuera-RA design review,
M1 to M3), and two minor points (M4, M5). The second order sends each soft
reset as a request that stays set until the core has seen the link side in
reset, and holds the distributor and the streamer from the take until the
request has ended. The reset order bench gained the review's stopped and
slow clock cases, which fail 679 checks on the first order and none on the
second. Measured on the units at 140 and 100 MHz, the link side enters
reset 1.80 to 2.65 link cycles after the take of the write and leaves it
3.80 to 4.65 link cycles after the take of the write of 0; with the link
clock stopped it enters reset on the second edge after the restart and
records and entries move again about ten link cycles after it.

The locked clock-stop bench expects the link reset at the take and fails
``link_rst`` on the mended RTL, so every level runs the project's copy,
which expects it after the request register and the synchronizer and
fails ``link_rst`` on the earlier RTL. Its 86 mutants of the clock stop
unit: 83 caught and 3 equivalent at four lanes.

3. Layout runs
==============

The flow's figures are at the final stage on wires at 1.12 (setup) and
0.88 times (hold) the extracted capacitance, the worst of both modes; the
ratios are the own power check's, typical / slow.

========= ============================================= ============= ============= =============
Run       Change                                        Flow setup /  x4 / full     Idle / full
                                                        hold (ns)
========= ============================================= ============= ============= =============
z18-r1    four-lane, first mended RTL, the grade's base +0.661/+0.065 --            --
          settings with the list straps
z18-r3    four-lane, second reset order                 +0.418/+0.078 42.8 / 43.2%  12.2 / 12.4%
zp-t1     z18-r3 with the grade's power variant         stopped       --            --
          settings                                      (route)
z18-r4    z18-r3 and antenna repair to 12%              +0.418/+0.078 42.8 / 43.2%  12.2 / 12.4%
g18-r1    grade power variant, first mended RTL         wrong period  --            --
g18-r4    grade power variant, second reset order       +0.090/+0.068 41.5 / 41.8%  9.2 / 9.4%
tl18-r4   derivative power variant, second reset order  stopped (cts) --            --
tl18-r5   tl18-r4 with the trunk buffer that keeps      +1.144/+0.100 42.5 / 42.7%  9.4 / 9.6%
          ``sg13g2_buf_16``
========= ============================================= ============= ============= =============

Run z18-r1 passed every sign-off check it ran (22, setup +0.717 ns, hold
+0.087 ns); the bench groups waited for the benches' copies. Run z18-r3's
lowered-limit antenna run read 195.8 of 200 at the worst gate (six gates
over 180), against 179.8 on release 1.4, so run z18-r4 repairs the detailed
routes to 12% under the limits as the power variants do: 175.8 of 200.
Run zp-t1 tried the grade's power variant settings on the four-lane chip
for its idle power; detailed routing ended with one violation in every
iteration and the extraction refused the shorted nets, so it was not
pursued. Run g18-r1 ran the grade at 7.142 ns: with release 1.2's
constraint file folded into ``func.sdc`` the Makefile took the grade's
single functional file for the four-lane one, and the grade's own file with
its 6.25 ns period is now written at that level too. Run tl18-r4 stopped
in the clock stage: one leaf buffer of the link clock's trunk read 0.157 ns
at its loads with ``sg13g2_buf_16`` against the 0.14 ns aim, and it now
keeps that size and is reported (specification, section 17.2).

4. Power against the releases replaced
======================================

Standard-cell ratios and the board's idle supply with the bit set, typical
corner, from the own checks:

============== ========================== ==========================
Level          Release replaced           Release 1.8
============== ========================== ==========================
Four-lane      1.4: 10.4 / 42.3%, 0.737   12.2 / 42.8%, 0.848 mW
               mW
Grade          1.6: 8.6 / 41.4%, 0.643 mW 9.2 / 41.5%, 0.675 mW
Two-lane       1.7: 8.0 / 41.1%, 0.560 mW 9.4 / 42.5%, 0.643 mW
============== ========================== ==========================

On the derivative at the slow corner idle rose from 0.436 to 0.501 mW: the
registers on the free clocks by 0.029 mW and the free-running branches by
0.034 mW (``check-clock-power``: ``core_clk`` 0.046 to 0.073 mW with 34
registers, ``lnk_in_clk`` 0.051 to 0.058 mW with 29), while both trunks
stayed within 0.004 mW. Full load fell by 0.108 mW, so x4 rose by 1.5
points at the slow corner. The four-lane chip's rise has not been split
further.

5. Sign-off
===========

A clean clone of commit ec0c24d with an empty build folder ran ``make
signoff`` with ``--record`` for the three levels in 81 minutes. It built
the layouts, each byte for byte as the working runs (final DEF sha256
d1d7d374... four-lane, fbcb87f7... grade, 13f6c7f2... derivative; the base
layouts c40e6f74... and 448a6034..., the frozen tables' references), and
ran the view checks (4 of 4 at each level), the own checks (8 of 8), the
kit-model runs (3 of 3), the clock-stop runs on the four-lane netlist,
supply vias, board power, BIST power and IR, the own IR runs and the
lowered-limit antenna runs. One own step failed: the derivative's output
link timing named a joined constraint file that the build no longer
writes. With the fix of commit c55fe4b it passed in the same clone on the
same layout. The sign-off lines:

.. code-block:: text

   SIGNOFF PASS zuera: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS zuera_160_power: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS zuera_two_lane_power: 31 passed; not applicable: rebuilt, levels, record

================== =============== =============== ===============
Figure             Four-lane       Grade           Two-lane
================== =============== =============== ===============
Setup / hold       +0.530 /        +0.095 /        +1.147 /
                   +0.098 ns       +0.077 ns       +0.104 ns
Sign-off IR, VDD / 0.102 / 0.066%  0.102 / 0.078%  0.086 / 0.070%
VSS
Logic cells        15,650          15,670          11,022
Antenna, lowered   175.8 of 200    175.9 of 200    175.3 of 200
limits
================== =============== =============== ===============

The record is in commit 6abe4f9. ``signoff run CONFIG --release`` on that
commit, in the same clone, gave the lines below, with the record's 18
figures within their bounds at each level and the planted late list write
caught.

.. code-block:: text

   SIGNOFF PASS zuera: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS zuera_160_power: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS zuera_two_lane_power: 32 passed; not applicable: rebuilt, levels

CI (``.ci/run`` on a clean clone with an empty HOME) passed 23 of 23 steps
on commit 953ab09 in 10.1 minutes, with the new steps clock-stop-tests,
port-tests and unit-fault-tests.

6. Not run
==========

The kit's DRC runner with its extra rules (6,189 s) and its stricter
antenna deck (847 s) ran on the four-lane GDS of the working copy (DEF
d1d7d374..., the release's): no marker in own cells or wires, and 3,655 in
the kit's cells as on release 1.4 (833 Pad.fR, 576 Pad.kR, 4 Pad.d1R, 2
M2.c1, 2,240 off-grid pins). They did not run on the grade's or the
derivative's GDS. The first unit benches ``tb_fifo`` and
``tb_spi_regs`` no longer pass and no rule runs them.
