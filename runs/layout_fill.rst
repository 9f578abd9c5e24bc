.. ===========================================================================
.. layout_fill.rst  Seal ring and fill of the final GDS
.. ===========================================================================

===========================================
Seal ring and fill of the GDS (r3 to r5)
===========================================

1. Failing rules
================

The routed design was streamed with the kit's cells, pads, bond pads and
SRAMs, and the kit's seal ring was added on the die's edge (ring from 25 um
to 36 um inside it, bond pads from 70 um). The kit's density deck
(``run_drc.py --density_only``) and its filler and seal-ring tables
(``--table activfiller gatpolyfiller metalnfiller sealring``) were run on
each GDS.

The kit's full fill script did not end: its Activ and GatPoly step ran for
14 minutes at 5.3 GB before it was stopped, and again for 12 minutes with
the deck in deep mode. With Activ and GatPoly left out, the metal fill took
3.4 minutes, and four rules failed (r3).

.. code-block:: text

   Activ      Density % = 29.83%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % =  8.34%  [Min = 15.00%]
   Violated rules are : {'AFil.g', 'GFil.g', 'AFil.g2', 'M3Fil.h'}
   M3Fil.h  (800,400)-(1600,1200)  23.543 %   (min 25 %)

2. Diagnosis
============

The kit's Activ fill works on the flat layout, with every transistor of
25,000 cells and ten SRAMs in its boolean steps. Only the free space
outside the rows, macros and pads can take Activ and GatPoly fill, and that
space is known from the cell outlines alone. The windows that miss 25% on a
metal each hold two or three SRAMs, to whose metal no fill can add, and the
kit's metal fill keeps 1.5 um (Metal1, Metal2) or 2 um (Metal3 to Metal5)
between its squares, so narrow gaps between routes get little.

3. Fix
======

``finish.tcl`` tiles Activ and GatPoly fill itself outside every cell,
macro and pad outline, 1.2 um clear of them, with a 3.4 um Activ square
crossed by a 3.0 um by 3.8 um GatPoly bar (0.2 um end caps) on a 5 um
pitch. It then runs the kit's metal fill, and a last pass puts 1 um squares
at the 0.42 um minimum space into the gaps left on Metal2 to Metal5 outside
macros and pads. The monitor keep-out gets nofill markers on Activ, GatPoly
and Metal1 to Metal5, so no fill enters it.

The first dense pass covered Metal2 and Metal3 only, and on the routing of
r3 a window missed 25% on Metal4 (24.2%). The first pass on four layers
(r5) put squares 0.35 um from SRAM metal at the macros' edges (1,724
M2Fil.c, 590 M3Fil.c and 11 M4Fil.c markers), because the pass reads no
macro metal; the macro and pad outlines now keep the 0.42 um space too.

4. Figures
==========

The table gives the global densities from the kit's density deck, in
percent.

=========== =========== ============ ============ ==========
Layer       metal only  own fill r3  own fill r5  limit
=========== =========== ============ ============ ==========
Activ       29.83       37.47        37.38        35 to 55
GatPoly     8.34        16.08        15.98        15
Metal1      45.34       44.46        44.58        35 to 60
Metal2      39.94       39.81        40.55        35 to 60
Metal3      46.48       47.06        47.67        35 to 60
Metal4      47.64       46.43        49.04        35 to 60
Metal5      51.61       50.15        53.69        35 to 60
TopMetal1   50.36       50.31        50.18        25 to 70
TopMetal2   42.98       42.72        43.04        25 to 70
=========== =========== ============ ============ ==========

The first column has metal fill in the keep-out, the others none. The r3
column failed M4Fil.h. The r5 column passed the density deck and the
filler and seal-ring tables with no marker. The own Activ and GatPoly fill
takes 4 s and the dense pass about 3 minutes, and the finish stage 6
minutes in all. The deck's other front-end and back-end rules and its
antenna rules were not run on the filled GDS.
