====================================================================
034 The top on the mended RTL, with the status counters fenced
====================================================================

The top was taken on from its fenced placement (record 033, section 5) on the RTL with the east-merge and configuration-copy
mends, at commit 91a2f93. The partitions were those of run 033, from the
same build folder. Threads: four up to placement, twelve from the clock
tree on (``make ROUTE_CORES=12 top-route``), with the full route
(``TOP_ECO_REPAIR=0``). Question: does the fence hold the top's timing
from placement through routing?

1. Placement to global routing
==============================

.. code-block:: text

   stage                          setup (ps)   hold (ps)   time
   placement                      +34.5        -           8.6 min (legalisation and repair)
   clock tree, after repair       +25.7        +2.2        22 min
   global routing, before repair  -276.7       -43.5
   global routing, after repair   -33.7        -9.4        92.5 min for the stage

At the clock tree the balance put 496 buffers on 801 register groups
(631.8 to 731.9 ps at SS against a target of 682.5 ps), and the block
pins' delay chains took 53 buffers. The repair at global routing:

.. code-block:: text

   repair_design      715 buffers on 396 nets (440 slew, 16 capacitance misses), 1,914 s
   setup repair       120 endpoints, worst -137.5 ps; -0.2 ps on its estimates, 236 cells resized
   hold repair        273 endpoints, worst -43.5 ps; 111 hold buffers
   after the incremental routes and the clock retune
                      setup -33.7 ps (TNS -33.7 ps, one endpoint), hold -9.4 ps

The clock retune brought every block pin within 11.5 ps of its lead
(u_bank1 -38.8 ps and u_bank3 -42.9 ps before it). The stage took 92.5
minutes against run 033's 152: the hold repair had 273 endpoints to mend
against 750.

The first global route laid 901,193 um of wire (run 033: 834,785 um) and
reported 1,287 gcell edges over capacity after its layer assignment, 1,226
of them on M6, while its two-dimensional reports after 30 iterations list
two gcells, both at capacity 0 on one scan net at the west edge (x 12 um,
y 88 to 94 um). Run 033 reported none on either count. The stage's last
incremental route lists the same two gcells. M6 carries the horizontal
wires beside the DRAM partition's south pins, where run 020 also kept its
overflow, and the fence lies in that strip (x 179 to 207 um, y 110 to
114 um).
