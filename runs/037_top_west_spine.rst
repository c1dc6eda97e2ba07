=====================================================================
037 The top on the dateline rule, west channel drivers at the spine
=====================================================================

The build folder was empty at the start, so every level was built again
from the committed files: the partitions as in run 033, and the top on the
RTL of baa98fb (the response dateline, the wrapping response class and the
held pick of the local responses) with the constraints of 7919ed8.
Threads: the bank four, the DRAM partition eight, the top four up to
placement and twelve from the clock tree on (``make ROUTE_CORES=12``), with
the full route (``TOP_ECO_REPAIR=0``). Questions: why did run 036's first
global route read -1,025.7 ps and lay 150 mm more wire than run 035, and
does the top route and sign off once that is mended?

1. Partitions
=============

Both partitions were built from synthesis to their views
(``make bank-views``, ``make dram-views``) and signed off on four threads
each (``signoff run signoff/fac_bank.toml -j 4 --record``, and the same for
``fac_dram``):

.. code-block:: text

   level      route     whole sign-off                      setup / hold
   fac_bank   38 min    SIGNOFF PASS fac_bank: 28 passed     +13.6 / +5.8 ps
   fac_dram   26 min    SIGNOFF PASS fac_dram: 28 passed     +9.0 / +3.1 ps

Both repeat run 033 (leads 274.7, 201.9 and 160.8 ps for the bank, 286.1,
211.7 and 169.2 ps for the DRAM partition). The power figures moved by
less than 0.1%, since the activity comes from the whole-design bench on
the present RTL.

2. Cause: the west channel's eastbound drivers
===============================================

The cause was read on a placement of the same netlist made on the
partitions' global-routing views, three threads, in a scratch build, and
routed globally with the stage's layer settings and ideal clocks:

.. code-block:: text

   first route, 2-D gcells over capacity by iteration (x 0 to 20, y 80 to 100 um)
   iteration       5        10       15      30
   gcells          3,615    1,017    213     78 (all capacity 0)
   after layer assignment: 1,756 edges over capacity (1,417 on M6), 912,097 um
   setup, ideal clocks, no repair: -590.0 ps, TNS -93,448.7 ps, 659 endpoints

The worst path ran from ``u_ring_west.west_flit[75]`` through two BUFx3
at (6.3, 78.3) um, down the west edge channel beside ``u_bank2``, to a
BUFx16f at (122.3, 70.5) um. Its global route went from (6.3, 78) um down
the channel to the die's south edge, east along the strip under
``u_bank2`` and up again: 264 um for a 116 um hop, 605 ps of wire at
1,840 ps slew. The channel keeps 84 um of rows round the spine for the
west ring inputs' logic and hold buffers. The placement's repair reads
straight wires, and a straight wire from a west ring register to the ring
stop crosses ``u_bank2``, where the banks leave no horizontal layer; its
buffers were legalised down the channel, 10 to 60 um below the spine.
In that placement 263 buffers and inverters below the spine and 119
above it drove nets with sinks east of the channel. Their wires filled the channel's vertical
tracks (up to 40 wires on 31 or 32 tracks a gcell) and were routed round
``u_bank2``.

``flow/fac_top/west_spine.tcl`` moves each buffer or inverter of the
channel whose net leaves the channel, and each one that feeds only such
cells, into the channel's rows beside the spine, keeping its x. The
placement repair and the tree stage's setup repair call it; the first
global routing below (f967db7) called it in each legalisation of its
repair too, which 6ea9ea9 took out (section 6). On the same placement
(547 cells moved, then legalised, most within 5 um of the spine):

.. code-block:: text

                                   as placed       drivers at the spine
   2-D gcells over capacity, it. 15  213           4
   after layer assignment          1,756 edges     0
   wire                            912,097 um      886,868 um
   setup, ideal clocks             -590.0 ps       -299.9 ps
   TNS                             -93,448.7 ps    -5,887.2 ps
   route time, three threads       8.5 min         5.2 min

The worst path left is the bank 0 eject buffer's ``pop`` to its
``eject_data`` registers through an unbuffered 46 fF wire, which the
repair on global routes buffers.

3. The top, placement and clock tree
====================================

The placed picture is ``runs/fac_top_placed_037.png``.

.. code-block:: text

   stage            result                                         time
   synthesis        38,268 cells of the top's own                  41 s
   placement        +23.0 ps; 547 drivers moved to the spine       about 6 min
   tree stage       setup -52.4 ps (TNS -296.4 ps), hold +5.0 ps   12.6 min
                    2,721 hold buffers; 267 drivers moved after
                    the setup repair; cfg_clk 10 BUFx4, 569.1 ps
                    against the shadow's 574.1 ps at SS

4. Global routing
=================

The stage's first route (22.6 min) on the tree database:

.. code-block:: text

   Layer   Usage    Overflow (edges)
   M4      44.00%   212
   M5      30.59%   139
   M6      34.96%   2,077
   M7      10.25%   153
   total   30.40%   2,581 (run 036: 2,672)
   2-D report after 60 iterations: 7 gcells, 6 at capacity 0
   wire 1,009,652 um (run 036: 1,026,734 um)
   before repair      setup -1,371.0 ps    hold -393.1 ps
   repair_design      803 buffers on 385 nets, 329 drivers moved to the spine
   after legalising   setup -2,274.4 ps (901 endpoints)
   setup repair       -1,466.5 ps, 701 endpoints (134 buffers, 725 cells resized)

With the clock tree in place the west channel's drivers no longer cause
the overflow, but the route still runs 472 nets at more than one and a
half times their half-perimeter plus 30 um, 57.6 mm in all, read from the
guides of a separate route of the same tree database:

.. code-block:: text

   net                                     half-perimeter   guides
   clknet_1_0_0_clk_regs (tree trunk)      43 um            502 um
   net9694 (west ring data, at the spine)  171 um           626 um
   bank 0 response data (resp_data[138])   73 um            506 um
   all signal nets                         661,412 um       789,119 um
   all clock nets                          49,417 um        74,615 um

The tree trunk from (158.2, 111.8) to (120.1, 107.2) um, below the DRAM
partition's south pins, went up the channel beside ``u_bank0`` on M7,
across the north strip on M6 and down the channel beside ``u_bank1``:
clock nets are kept to M5 and above, so M6 is their only horizontal
layer, and M6 is where layer assignment overflows. The worst path before
repair is launched by a west ring register whose clock arrives at 951 ps
against the tree's mean of 545 ps, through that trunk. 227 nets crossed
the strip under ``u_bank2`` (most of them from the west channel's drivers
at the spine, x 0 to 9 um, y 99 to 108 um, to the ring buffers at y 50 to
90 um) and 184 crossed the north strip. Along the spine itself
(x 14 to 118 um) 385 to 390 nets were routed, below its capacity
(section 6). The crowded part is the ring-stop region's west edge
beside the spine (x 100 to 140 um, y 80 to 120 um), where the region's
congestion stayed longest in every route: there the west ring data turns
south to the ring buffers, bank 0's eject and response data come down the
channel beside ``u_bank0``, and bank 2's fill and miss data (576 nets)
climb from its pins at x 119 um to the DRAM partition's south pins at
x 132 to 163 um.

5. Clock nets on M4
===================

A second route of the same tree database, with clock nets allowed on M4
to M8 instead of M5 to M8 and nothing else changed, in a separate
session:

.. code-block:: text

                                    clocks M5 to M8      clocks M4 to M8
   edges over capacity after        2,581 (2,077 M6)     0
   layer assignment
   wire                             1,009,652 um         1,003,849 um
   setup before repair              -1,371.0 ps          -1,088.6 ps
   TNS before repair                -2,839,305 ps        -286,417 ps
   nets over 1.5 x HPWL + 30 um     472 (20 clock)       421 (14 clock)
   nets across the south strip      227                  221
   nets across the north strip      184                  210
   west ring register clock         951 ps               614 ps

M4 has M5's pitch and width, so the tree stage's estimate with M5's
resistance still holds; run 021's trouble was a tap wire on M2 and M3.
``flow/fac_top/grt_layers.tcl`` now opens M4 to clock nets. The worst path
left before repair is a west ring register's data through a BUFx3 at the
spine that drives 117.6 fF, a net routed round ``u_bank2`` (1,267 ps of
wire), so the data detours of section 4 stay. The first global routing's
stage was stopped before its hold repair, and the stage was started again
with the new layers.

6. Global routing with clocks on M4
===================================

The stage again from the tree database (``make ROUTE_CORES=12 top-grt``
at 6ea9ea9):

.. code-block:: text

   first route          11.9 min, no edge over capacity, 1,003,849 um
   before repair        setup -1,088.6 ps, hold -297.6 ps
   repair_design        880 buffers on 396 nets (436 slew, 24 capacitance misses)
   after legalising     setup -1,513.9 ps, 987 endpoints
   setup repair         98 endpoints (the 10% bound): -326.7 ps, 902 endpoints,
                        TNS -52,951.8 ps; 67 buffers, 685 cells resized
   new full route       53 gcells over capacity in its 2-D report, 49 of
                        them at x 120 to 140 um, y 100 to 120 um
   hold repair          2,486 endpoints, worst -282.8 ps (the SE pin of
                        u_cfg_node.t_rrd_q[1])

The first global routing ended its setup repair at -1,466.5 ps; with the
clock nets on M4 the same repair ends at -326.7 ps. Both times
repair_design, its legalisation and the incremental route left setup
worse than before repair (-1,513.9 against -1,088.6 ps here), and the
full route before the hold repair brought back 2-D overflow at the ring
stop's west edge. The hold repair reported no iteration after its first
in the 17 minutes between its first report and the stop, as in run 035, and the
stage was stopped there, so there is no global-routing database.

The guides of the separate route (section 5), summed over gcells of
0.57 um, put the crowding at that west edge: at x 120 to 130 um the
vertical guides reach 30 to 34 a gcell from y 85 to 115 um and the
horizontal ones 23 to 28 at y 100 to 115 um, against about 30 tracks a
gcell on each axis after the derating, while along the spine (x 90 to
115 um) the horizontal guides stay at 15 to 22. Bank 2's 600 pins face
that column at x 119 um, bank 0's eject and response data enter it from
the channel beside ``u_bank0``, and the west ring data turns south
through it; the nets that find it full go round ``u_bank2``.

7. Not done
===========

The top was not taken to detailed routing: with setup at -326.7 ps after
the setup repair on global routes and 2,486 hold endpoints to mend, it
would not have met timing, and the route, the final stages, the whole
sign-off and the own checks would not have fitted in what was left of
the session. The partitions' own checks that need no routed top ran on
this build: ``make scan-flush-fac_bank`` (4 chains, 3,798 flops, 1,206
shifts) and ``make scan-flush-fac_dram`` (4 chains, 5,774 flops, 1,700
shifts) passed, and ``make reset-x`` passed its six runs on every level's
RTL and synthesised netlist. Flat timing, physical, flat IR, the budgets
and their check, the DLL supply, the hand-off views and the top's scan
flush need the routed top and did not run.

One candidate was tried in a scratch build: the rows of a 12 um column
beside bank 2's pin edge, from the die's south edge to the spine's top,
were cut at the floorplan (430 row segments, about 1,390 um2), so that
bank 2's wires and their climb to the DRAM partition's south pins would
have that column to themselves. Global placement then stopped after
7.5 minutes on GPL-0305 (RePlAce diverged, which the tool puts down to
numerical instability or high density): the ring-stop region cannot give
up that much row area as it stands.

Next: relieve the ring-stop region's west edge. The candidates read from
this run are where the west ring data turns south (it could run further
east along the spine's band before turning), a narrower clear column
beside bank 2's pins, and the hold repair on global routes, which stalls
on more than 2,000 endpoints. Each should be judged at global routing
from the tree database before any detailed route. The build cache keeps
this run's stamps through the tree stage.
