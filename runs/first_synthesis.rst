.. ===========================================================================
.. first_synthesis.rst  Cell count of the first full synthesis
.. ===========================================================================

================================
First synthesis (commit d5a9b90)
================================

1. Result
=========

The first synthesis of the whole design at the slow corner, with every
unit at full size and four lanes, gave the counts below.

=============================================== ========== ================
Group                                           Cells      Area (um2)
=============================================== ========== ================
Flip-flops                                      4,911      240,602
Other logic (27 clock gates, 4,933 inverters)   18,234     160,605
Standard cells without buffers and ties         23,145     401,207
Buffers                                         1,978      17,848
Ties                                            2          15
SRAM macros                                     10         956,494
Pads                                            64         921,600
=============================================== ========== ================

2. Decision
===========

The plan estimated about 31,000 cells. The count is 25% below it but of the
same size, and the locked ceiling is 62,000, so ``LANES`` stays 4. Two lanes
would remove about 6,000 cells and move further from the plan.

The core is sized from this area at 53% utilization (Zuera-RA
specification, section "Floorplan"). The scan flops raised the placed
utilization to 55.7% and the placement's repairs to 57.6%.
