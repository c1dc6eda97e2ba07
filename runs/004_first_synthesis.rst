===============================================
004 all levels: first synthesis and queue depth
===============================================

The three levels were synthesised at full size with the flow's settings
(slow corner, LVT, RVT and SLVT, no stock adder map, ``-noabc``), and the bank
once for each accepted ingress queue depth. The counts are ORFS's
``synth_stat`` figures, SRAMs and the PHY counted as one cell each. Every
count was made by ``make bank-synth``, ``dram-synth`` or ``top-synth``.

1. Bank ingress queue depth
===========================

The table below gives the bank's size for each depth that the specification
accepts and the credit loop allows.

=============== ========== ============== ==============================
INGRESS_DEPTH   Cells      Area (um2)     Total of all levels (cells)
=============== ========== ============== ==============================
3               11,713     4,790          105,079
4               12,246     4,890          107,211
5               12,840     5,020          109,587
6               13,721     5,150          113,111
=============== ========== ============== ==============================

The planned sizes are 22,000 cells for a bank and 120,000 in total. Every
depth leaves the bank well under its plan, because the bank's datapath and
tables are smaller than estimated, and depth 6 comes nearest to both figures.
``INGRESS_DEPTH`` is therefore 6. The two entries above the three that the
six-cycle credit loop needs also hold a replayed operation and the flit
behind it while the next arrives.

2. Other levels
===============

The table below gives the other levels at their first synthesis.

=========== ========== ============== ========= =====================================
Level       Cells      Area (um2)     Plan      Note
=========== ========== ============== ========= =====================================
fac_dram    20,415     5,970          19,000    32-entry record queue, 48 bank timers
fac_top     37,812     7,400          13,000    own logic only, partitions as blocks
=========== ========== ============== ========= =====================================

The top is nearly three times its plan. Its flip-flops (17,885) are mostly
ring storage that the second review of the plan added or deepened: four
eject buffers of eight flits (9,216 flip-flops) and three class buffers of
six flits (5,184). The count stays below 1.5 times the locked ``cells``
ceiling of 26,000 (39,000), which is what sign-off's size check allows, but
it exceeds the ceiling itself. It is listed as open.

3. Not checked
==============

The counts are after synthesis, before scan insertion, repair and the clock
tree. The placed counts are in the run table.
