=====================================================
020 fac_top: on the routed views, routing not finished
=====================================================

The top was built again from its floorplan on the routed views of run 018
(``TOP_PARTITION_VIEWS=routed``, the default), with two changes that run
019 called for: edge pins clear of the grid and the clock port moved. The
RTL is that of the freeze (commit 9e07803). A first pass with the new pins
alone, the clock port still at the middle of the north edge, placed at
+12.3 ps, and its tree left ``u_bank0`` and ``u_bank2`` 22 and 24 ps late, with setup
-8.8 ps and hold -15.7 ps; it was stopped at global routing once the
trunk's detour below had been read.

1. Pins
=======

Run 019's detailed routing ended with 62 violations, every one a short or
spacing fault between a ring port pin and VSS. The router's report put them
where a pin's track runs into the pad of an M2-to-M5 via stack on a rail
(M4, at x 0.25 to 0.35 um) or beside an M6 strap (a pin 0.063 um from a
0.288 um strap still failed). ``pins.tcl`` now leaves out every track whose
centre lies in a band round those shapes (0.040 um each side of a rail on
M4, 0.120 um round the M5 straps, 0.260 um round the M6 straps' centres)
and spreads each side's pins over the free tracks of the same 36 um.
A probe on the new floorplan found no signal pin within 0.1 um of a strap
on M5 or M6, and none on a rail's track on M4.

2. Clock port
=============

A probe of run 019's global-routing database read its worst setup path
(-309.1 ps on a rerouted copy) through a register tree whose trunk,
from a delay buffer beside the clock port at the middle of the north edge
(194.3, 214.1 um) to the tree's root in the spine (195.5, 113.7 um), was
routed east along the north strip, down the channel at x 259 um and back
along the spine: about 230 um for a drop of 100 um. The tree stage reads
that wire as a straight line, so the top's registers came later against
the partitions' pins than it had measured, by about 80 ps on an estimate
from the wire's length (not measured). The clock port now
stands at the north end of the channel between ``u_bank0`` and ``u_dram``
(x 125.5 um, ``TOP_CLOCK_X``), from where the wires to the spine, the
south banks and the PHY run down the channel.

3. Clock tree
=============

Placement read +58.2 ps. The tree stage ran three times:

================ ========== ================= ================= =================
Pin              Target     First tree        Chain fix         HB delay cells
================ ========== ================= ================= =================
``u_phy``        110 ps     113.2 (3 early)   113.2 (3 early)   113.2 (3 early)
``u_dram``       304.7 ps   300.0 (5 late)    300.0 (5 late)    300.0 (5 late)
``u_bank0``      279.6 ps   329.9 (50 early)  278.8 (1 late)    278.8 (1 late)
``u_bank1``      279.6 ps   284.2 (5 early)   284.2 (5 early)   284.2 (5 early)
``u_bank2``      279.6 ps   288.2 (9 early)   288.2 (9 early)   288.2 (9 early)
``u_bank3``      279.6 ps   350.1 (70 early)  269.9 (10 late)   269.9 (10 late)
Hold cells                  4,922             5,337             3,412
Setup, hold                 +16.3, -4.7 ps    +16.3, -2.7 ps    -17.5, -2.7 ps
================ ========== ================= ================= =================

Each figure is the pin's lead on the registers' mean arrival at SS
(604.9 ps) with placement parasitics.

- First tree: the delay chains stopped with ``u_bank0`` 50 ps and
  ``u_bank3`` 70 ps early. A chain's step is measured as the pin's gain in
  a round, and in a round where another tap moved on the same net that gain
  read over 100 ps, so the next buffer looked as if it would overshoot.
- Chain fix (``macro_clock.tcl``): at the top, a gain over 40 ps is not
  taken as a step, and a pin that moves to the port buffer's net starts
  again from 20 ps. Every pin then ends within 10 ps of its target.
- Hold: repair found 1,798 endpoints. The last buffers of its chains fed
  the ring stop's eject registers and scan inputs most often, and in the
  west strip the ring inputs, whose 0 ps minimum input delay counts from a
  register at the mean arrival. With BUFx2 the
  inputs took chains of about five buffers each, 1,479 buffers in the
  11 um west strip alone. The third tree allowed the HB delay cells from
  the tree on. Repair's report counted 73 insertions, but the database
  holds 3,412 hold cells (3,409 HB4xp67, 348 um2, against 389 um2 for the
  5,337 BUFx2), 567 of them in the west strip, and setup went from +16.3
  to -17.5 ps. Global routing overflowed as much as before (section 4), so
  the HB cells are barred again after this run.

4. Global routing
=================

With the BUFx2 hold chains, global routing ended 1,997 gcells over
capacity at a derating of 0.15, first over ``u_bank2`` beside the west
strip (x 10 to 40 um, y 50 to 100 um). With the HB cells the overflow
after 20 extra iterations lay in the west strip itself (x 0 to 20 um,
y 90 to 110 um, 217 of 282 gcells vertical), and the final report still
read 1,999 (M6 1,698). A derating of 0.10 gave 2,145 (M6 1,854, at most 12
over in one gcell). A probe's guides put that M6 demand beside the DFI
pins of the PHY and of the DRAM partition (x 180 to 189 um, y 40 to 48 and
115 um), where about 280 nets change layer for pins on every M7 track;
run 019's detailed routing had left none of its last violations there.

The stock stage then stopped on its power-recovery route (GRT-0116), so
the top runs its own stage (``global_route.tcl``) with the overflow
allowed. Before repair it read setup -368.1 ps at 865 endpoints (worst at
``u_ring_west.ring_in_credit[0]``) and hold -30.1 ps. The first repair
round had not passed its first ten moves after eight minutes, so this run
went on without repair (``TOP_GRT_REPAIR_ROUNDS=0``).

A probe on the stage's database, routed globally again, read -368.1 ps with
global-routing parasitics and -6.9 ps with placement ones. The worst paths
run between the west ring strip and the ring-stop region: the ring's
``stop_flit`` registers (50 of the worst 60 endpoints), the transit buffer's
clock gate enables and ``u_ring_west.ring_in_credit[0]``. On the worst, two
buffers 111 and 117 um apart in a straight line, between the west strip
and the west channel (y 99 to 101 um, just south of the spine), drive
52.8 and 56.2 fF, about twice that length of wire, and the nets take 289
ps each; the second arrives with an 870 ps slew. The register tree's trunk
from ``delaybuf_7_clk`` (131.3, 114.2 um) to its root (195.6, 112.6 um)
along the spine also carries 54.4 fF for 64 um. The spine between
``u_bank0`` and ``u_bank2`` is where global routing overflowed at its west
end, and the repair at global routing that would buffer such nets was left
out.

======================== ============== ==============
Parasitics               Setup (SS)     Hold
======================== ============== ==============
Placement                -6.9 ps        \-
Global routing           -368.1 ps      -30.1 ps
======================== ============== ==============

5. Detailed routing
===================

Detailed routing (24 iterations at most, eight threads) started from that
database and its overflow:

========== =========== =======================================
Iteration  Violations  Note
========== =========== =======================================
0          39,330      40 minutes (run 019: 39,269)
1          8,622
2          7,617
3          1,703       run 019: 514
4          1,094
5          919         870 of them in the west ring strip
6          875
7          692
8          681
9          677         stopped
========== =========== =======================================

After iteration 5 the edge pins are clean of the shorts and spacing faults
of run 019 (17 markers lie within 0.5 um of the west or east edge, against
all 70 there), and 870 of the 919 markers lie in the west ring strip
(x under 20 um, y 80 to 130 um), most of them within x 0 to 12 um and
y 100 to 108 um beside the spine: end-of-line keep-outs, shorts, spacing
and cut spacing on M2 to M5. The global-routing database shows why: between
y 92 and 112 um the strip's cells cover about 41 um2 of every 12 x 4 um
band (about 95% of its 11 um of rows), and above y 116 um almost nothing.
The ring registers' fence (y 92 to 128 um) bounds global placement only;
the registers, their input buffers and the hold cells settle in its lower
20 um.

From iteration 7 on the count stayed level (692, 681, 677), so the route
was stopped after iteration 9, 2 hours 30 minutes after it began.

6. Not run
==========

The route was stopped, so the top has no routed database, GDS, final
netlist or sign-off report from this run, and its whole sign-off, flat timing on extracted parasitics, the flat IR sum, the
routed physical check and the scan flush of its final netlist were not
run. The physical check on the placed databases passed (widest channel
11.988 um, SLVT 8.0% of the die's logic cells, 5.0% of the top's).

7. Next
=======

The west strip's cells need the whole height of the registers' fence and
the strip beside it, not its lower half. Already at placement the cells
cover 42.5 um2 of the 12 x 4 um band at y 92 to 96 um, the fence's south
edge, and under 1 um2 of the band at y 124 to 128 um. A trial that padded
each ring register by four sites (``set_placement_padding -instances``
before global placement) gave the same cell area in every 4 um band of the
strip to 0.1 um2, which suggests that the global placer does not read
instance padding, and was not kept. A second lever, reasoned but not
tried: the ring inputs carry 420 ps of input delay at most, so the west
ring registers could take their clock some 60 to 80 ps before the mean,
which shortens their inputs' hold delay (fewer cells in the strip) and
lengthens the budget of their paths into the ring-stop region, the worst
at global routing.
