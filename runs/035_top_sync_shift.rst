====================================================================
035 The top on the long-hold east merge and the in-phase shift clocks
====================================================================

The top was laid out again from synthesis on the RTL with the east merge's
long holds and turn order and on the constraints that time ``scan_en`` in
shift with both clocks in phase (commit 7919ed8), for the first time on the
partitions' routed views. The partitions were those of run 033, unchanged,
from the same build folder. Threads: four up to placement, twelve from the
clock tree on (``make ROUTE_CORES=12``). Questions: does the tree stage's
``cfg_clk`` delay bring the capture paths between the clocks within reach
of hold repair, and does the top on the routed views keep its boundary
hold?

The first build, on the RTL of commit 0b47463, was stopped in its
global-routing repair, because the one-stop protocol model found that the
merge searched forwarded responses ahead of transit whenever its pointer
stood on the local responses, with none waiting (record section 3). The
second build, on commit 8448828 with that order mended, repeats the stages.

1. Synthesis to the clock tree
==============================

.. code-block:: text

   stage                     first build (0b47463)    second build (8448828)   run 034
   synthesis, own cells      34,603                   35,212                   35,422
   placement                 +19.7 ps                 +31.0 ps                 +34.5 ps
   clock tree, after repair  -35.3 / -7.0 ps          -0.8 / -17.1 ps          +25.7 / +2.2 ps
   after clock repeaters     -35.3 / -44.2 ps         -0.8 / -65.2 ps          -
   tree stage                21.6 min                 18.3 min                 22 min

In the second build the ``cfg_clk`` tree came to its registers at
297.1 ps at SS, against 668.4 ps for the shadow's ``clk`` registers, and
fifteen BUFx4 buffers at its root brought it to 679.5 ps
(``flow/fac_top/cfg_clock.tcl``; the first build took nineteen, from
159.4 to 643.1 ps against 653.1 ps). The balance put 599 buffers on 827
register groups (525.1 to 778.1 ps against a target of 700.4 ps), and the
block pins' chains took 59 buffers. Hold repair found 1,481 endpoints and
inserted 2,484 buffers (the first build's stopped at its buffer margin
after 256). The repeater step put sixteen buffers on three register clock
wires longer than 40 um (``clock_reach.tcl``), which moved those
registers' clocks and left hold at -65.2 ps for the repair at global
routing.

The first build's first attempt at the stage stopped after 22 minutes in
the common repair's legalisation (DPL-0036 on ``rebuffer10773``, a setup
buffer left beyond the placer's default reach of 500 sites and 100 rows).
The stage's legalisation now has the reach of the global-routing repair,
and every later attempt placed every cell (largest move 77.4 um in the
first build and 56.0 um in the second).

The second build's placed picture is ``runs/fac_top_placed_035.png``.
Before repair the worst setup paths ran from the reset synchroniser through
a high-fanout OAI21 into the enables of the bank 0 eject buffer's clock
gates (-428.5 ps at SS in the first build), whose gates take the clock
about 400 ps before the launching register.

2. Global routing
=================

The second build's global route kept 2,376 edges over capacity after its
layer assignment (2,123 on M6) and laid 874,353 um of wire, and its
two-dimensional report lists 144 gcells over capacity, all at the west
edge (x 0 to 21 um, y 59 to 99 um), against two in run 034. Before
repair it read setup -427.3 ps and hold -175.2 ps. repair_design put 697
buffers on 344 nets in 1,541 s, and setup repair on estimates ended at
-80.4 ps on 101 endpoints (worst a data register of the transit buffer).
Hold repair then started on 1,118 endpoints, the worst -213.2 ps at the
scan input of an entry register of the bank 0 eject buffer (TNS
-19,190.9 ps). It reported no iteration after its first in 40 minutes on
one thread, and the stage was stopped, so the second build has no
global-routing database; its tree database (``4_cts.odb``) and its stamp
stand. The worst misses are at the eject buffers' entry registers, whose
gated clock nets spanned up to 213 um in the first build's tree database
and 216 um in run 034's (a probe of each); the second build's was not
probed.

The first build's global route:

.. code-block:: text

   Layer   Usage    Overflow (edges)
   M3      32.65%   40
   M4      38.98%   35
   M5      27.33%   98
   M6      26.35%   2,246
   M7      6.95%    88
   total   27.52%   2,507 (run 034: 1,287)

It laid 912,520 um of wire (run 034: 901,193 um) and read setup -516.4 ps
and hold -123.4 ps before repair (run 034: -276.7 and -43.5 ps).
repair_design put 737 buffers on 387 nets in 1,904 s and left setup at
-256.3 ps on 326 endpoints, where the build was stopped.

3. The merge order outside the turn
===================================

The one-stop model ``stop.m`` of the Protocol Model Check, run on the RTL's
order of commit 0b47463 (variant 5, ``transit_behind_forwards``), found a
transit request that lost the merge in every cycle of a stream of forwarded
responses with no local response waiting (244 states). The bench run
``transit_behind_forwards`` shows it at the ports once forwarded responses
queue in the block (the downstream keeps its response entries for 20
cycles): on 0b47463 transit request 11 had not left 15 cycles after
reaching ``ring_in``, and on 8448828 every transit request leaves within 4
cycles. A first form of the test, with the downstream freeing every entry
at once, passed on both, because no forwarded response ever waited in the
block.

4. Checks on run 034's layout with the present constraints
==========================================================

Run 034's routed databases and sign-off parasitics were timed again with
the constraints of commit 7919ed8 while run 035 ran:

.. code-block:: text

   signoff run --early (run 034's 6_final.odb)   PARTIAL: lock, placement, exceptions, constrained, sdc pass
   signoff run --only crossings                  PASS, 12 of 12 items (unlisted/shift: 0 crossings)
   signoff run --only timing -j 3                PARTIAL, open: slack, clocks, electrical
     shift setup  +915.7 ps SS
     shift hold   -337.2 ps SS (113 endpoints), -277.5 ps TT (123), -244.4 ps FF (200)
     func         as run 034: setup -59.0 ps SS, hold -41.1 ps FF
   make flat-timing                              FLAT TIMING FAIL in 312 s
     func  SS  setup  -59.0 ps  hold   +0.7 ps
     func  FF  setup +244.3     hold  -48.9
     shift SS  setup +631.0     hold -337.2    scan_en setup +1,660.2  hold +104.3  settle 4,301.7 ps
     shift FF  setup +729.1     hold -244.4    scan_en setup +3,331.4  hold  +11.5  settle 2,646.9 ps
   make budgets-check                            BUDGETS CHECK FAIL in 403 s: 16 optimistic in func,
                                                 14 in shift; scan_en in shift within its rule
   make flat-timing FLAT_TIMING_BREAK=liberty    the same figures as the normal run

The shift hold misses are the capture paths from the configuration node
into the shadow (worst ``config_live`` into the first stage of its
synchroniser at SS, and ``transfer_data[33]`` to ``pending_q[33]`` at FF,
with the launch clock at 111.5 ps and the capture clock at 400.0 ps),
since that layout's ``cfg_clk`` tree was built for asynchronous clocks. The
liberty break no longer fails by itself, because no mode holds a clock
gate's enable at 1.

5. Not done
===========

The second build's global routing did not finish, so its detailed
routing, the supply and final stages, the whole sign-off of the top and
the own checks on it have not run. The hold misses at the eject buffers'
registers on global routes need their cause mended before the stage is run
again from the tree database.
