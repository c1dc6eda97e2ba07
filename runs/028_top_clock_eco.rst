=====================================================================
028 Top: supply pins cut, clock arrivals read routed, clock ECO
=====================================================================

The run started from run 027's databases (commit e12382b). The partitions
were not built again. The top's routing is run 026's throughout; what
changed is the ECO stage on it (``make top-eco``), in three steps below.

1. Block pins over the cut-back strap
=====================================

``phy_supply.tcl`` cut the grid's VDD strap at x = 185 um back beside both
PHY landings but left the top's VDD block pin on that strap at its full
height. It now cuts the block pins with the straps (same ranges, placement
status kept) and gives each landing a block pin of its own under its bump:

.. code-block:: text

   PHY supply: VDD landing at 182.972 um, 0.0 to 16.0 um, 2 vias, 1 straps and 1 pins cut back
   PHY supply: VSS landing at 182.972 um, 26.0 to 43.0 um, 2 vias, 1 straps and 1 pins cut back
   VDD bpin box 184200 44000 185800 220059   (strap 184200 44000 185800 220059)
   VDD bpin box 184200 17000 185800 25000    (strap 184200 17000 185800 25000)
   VDD bpin box 182172 0 183772 16000        (landing)
   VSS bpin box 182172 26000 183772 43000    (landing)

Supply stage and final stage took 2 min 21 s together. The whole sign-off
of the top (``signoff run signoff/fac_top.toml -j 10 --record``, 40 min 26 s)
gave the figures of run 027 again: SIGNOFF OPEN, 26 checks passed, open
slack, clocks and electrical, DRC clean (2,416 s), LVS clean, IR passed.
``make handoff handoff-check`` (``HANDOFF_CORES=4``, 14 min 14 s):

.. code-block:: text

   ABSTRACT pin layers and positions: 0 pins differ   PASS
   ABSTRACT supply pin shapes off their own metal in the routed top: 0  PASS
   PORTS fast input hold    335 ports, worst model - design   +0.00 ps at cfg_in_data[0] ... PASS
   HANDOFF CHECK PASS

Flat timing on these results repeats run 027's figures (func SS setup
-83.9 ps; FF hold -8.6 ps and DFI hold -2.4 ps in both modes).

2. Clock arrivals on global routes and routed
=============================================

The same top was read twice at SS with the flow's corners: its global-routing
database with ``estimate_parasitics -global_routing``, and its final
database with the final SPEF. Over the 15,861 clock pins of ``clk`` (the
registers and the six block pins):

======================= ============ ============
Figure                  Global route Routed
======================= ============ ============
Mean arrival            562.7 ps     588.3 ps
Earliest, latest        134.7, 663.1 130.2, 700.4
======================= ============ ============

Per pin, routed minus estimated: mean +25.6 ps, standard deviation 18.4 ps,
-29.1 to +52.3 ps. By group of registers on one clock driver, from -28.0 ps
(``clock_balance_36``, 21 registers) to +50.9 ps (a leaf of the forward
FIFO's entry 5). The gated leaves of the ring stop's FIFOs come out 40 to
51 ps later than estimated, the leaves of the main tree about 27 ps
earlier. Stage by stage, one eject data register and one launching
register differ in a few long nets: ``clkbuf_0_clk`` read 86.9 ps on
global routes and 118.5 ps routed, on ``clock_root_delay_0_net`` (208 um,
32.9 fF estimated, 46.3 fF extracted), and a balance buffer 69.7 against
85.9 ps.

Net by net (estimate SPEF against final SPEF), clock nets' capacitance
routed over estimated has a median of 0.91 to 1.07 by size with a spread
(standard deviation) of 0.13 to 0.23, and their resistance 0.84 to 0.94;
single nets range from -23% (``clock_balance_165_net``) to +46%
(``macro_clock_driver_0_net``). Signal nets read 13 to 14% more
capacitance routed. No scaling of the layers' RC mends a spread of that
kind, so the groups are balanced again on the extracted wires, in the ECO
stage, rather than on global routes in the tree or global-routing stage.

3. Clock ECO, first try
=======================

``eco_top.tcl`` was rewritten. With the extracted parasitics loaded it

- upsizes a clock driver whose register pins see more than 75 ps of slew
  all round it (three FIFO leaves, BUFx8 to BUFx12f), and puts BUFx4
  repeaters every 70 um from a far register back to its driver where the
  slow pins stand away from it (two nets, 151 and 155 um, three buffers
  each);
- delays a group of registers on one driver by BUFx4 stages at its pins'
  centre, one a round, where its data inputs miss setup by more than the
  10 ps margin or, for the ring's port registers, where the group lies more
  than 25 ps before the mean of all registers, as long as the hold slack of
  its data inputs at FF and the setup slack of its outputs leave room for
  the stage (59 stages in three rounds; eleven groups stop short for hold,
  for example ``clkbuf_leaf_44_clk_regs`` 40.1 ps short with 11.5 ps of
  hold left);
- buffers the ``test_mode`` port at its pin.

``eco.tcl``'s repair then inserted 174 buffers on 192 slow nets and 274
hold buffers, 255 of the 256 hold endpoints being scan inputs of the
delayed groups. On its own estimates setup went from -83.9 to +12.2 ps and
hold from -8.6 to +6.0 ps; 514 cells and 1,637 nets to route.

.. code-block:: text

   iteration    0      1    3    6    9    12   16   21   27   33   40
   violations   1,956  599  221  150  74   66   16   12   9    7    7
   60 min 36 s of detailed routing on eight threads, 88 min for the stage
   ECO: detailed routing left 7 violations, see 5_4_eco_drc.rpt
   Error: eco.tcl, 454 ECO: unrouted nets after detailed routing

All seven markers lay on M3 at x = 0.1 to 0.5 um, y = 90.4 to 92.1 um, new
nets of the repair against ``VDD``, ``VSS`` and ``ring_in_flit[3]``: a new
cell stood at the die's west edge beside that port's pin. Pin access had
stopped once with DRT-1231 on ``u_local_fifo.g_entry[1].data_q[133]/D``
(as in run 027), and the retry's incremental global route wrote guides for
every net, routed ones too. No database was written, and the stage did not
name the unrouted nets.

``eco.tcl`` now keeps one free site beside each new cell
(``ECO_NEW_CELL_PADDING``), keeps new cells 2 um off the die's edges during
legalisation (``ECO_EDGE_KEEPOUT``, placement blockages removed after it; a
trial moved a register from x = 0.1 um to 4.05 um with a 4 um blockage),
clears the guides of routed nets after the retry's incremental route, and
on unrouted nets names them and writes ``5_4_eco_unrouted.odb``. The top's
ECO stage also times the partitions by the views of their routed databases,
as sign-off does: on the global-routing views the DFI hold into the PHY
read +19.4 ps at FF (``u_phy/dfi_wrdata[23]``) where the flat run read
-2.4 ps; on the routed views eight DFI inputs of the PHY come under the
6 ps margin and the repair takes them (296 hold buffers, 536 cells in a
trial that stopped before legalisation).

4. Clock ECO, second to fourth try
==================================

The second try ran with these changes (routed views, one free site beside
each new cell, the edge keep-out, guides cleared after the retry). Pin
access stopped again with DRT-1231 on the same pin, in the router's first
iteration at 10%, although neither that register, its net ``_19340_``
(unchanged in a trial that stopped before legalisation) nor a new cell
beside it had changed. The register abuts its driver ``_34897_`` in a full
row. That try was stopped to add a move of the register to its retry; the
third try moved it two sites right and legalised it alone, and the
legaliser put it back (``now at 187.218 56.430 um``), since the rows round
it have no gap as wide as the register but the hole it left. The fourth
try added two sites of padding to the move, which came back to the same
spot (also on a copy of the routed database). Its route converged slowly:

.. code-block:: text

   iteration    0      1    2    3    4    5    6    7    8
   first try    1,956  599  575  221  210  196  150  115  90
   fourth try   2,053  759  809  725  667  656  633  606  474
   (fourth try: 536 new cells, 1,731 nets; stopped at the ninth iteration)

The fourth try differed from the first in the routed views (22 more hold
buffers, eight of them on DFI inputs of the PHY), the padding of new cells
and the edge keep-out; which of them slowed the route was not measured.
It was stopped. A search for the nearest free span of a row that takes
the cell with two free sites on each side moved the register 1.5 um west
and four rows down on a copy (4 s), and replaces the legaliser in the
retry; new cells are no longer padded.

5. DRAM partition's utilisation
===============================

The routed DRAM partition counts 6,879.9 um2 of cells, taps and SRAMs in
12,242.3 um2 of core (56.2%), 24 um2 above the band's upper edge: logic
3,285.9, SRAMs 3,112.2, clock tree 169.1, placement buffers 122.9, port
buffers 110.1, taps 47.0, hold buffers 28.4 and wire buffers 4.3 um2.
``repair_timing -recover_power 100`` on its global-routing database, in a
session that wrote nothing, resized about 2,000 cells for 0.1% of area
and was stopped; it does not reach 24 um2. The hold buffers and the tree's
growth after placement remain the cause, to be taken with derived budgets
and a rebuild.

6. Clock ECO, fifth try
=======================

The fifth try ran the committed stage (routed views, edge keep-out, no
padding, the free-span move): 536 new cells, 1,707 nets to route. Pin
access stopped with DRT-1231 on the same pin; the register moved to
(185.706, 55.350) um, and the second attempt ran without the error. The
route converged more slowly than the first try's:

.. code-block:: text

   iteration    0      1    2    3    4    5    6    7    8    9    10   11   12   13   14-16  17
   violations   2,031  764  716  564  495  493  492  446  446  361  310  249  180  180  174    600

It was stopped at the eighteenth iteration to land the session, with no
database. Shorts on M3 (121) and end-of-line keep-out on M3 to M5 lead
the markers. The first try, without the routed views' 22 extra hold
buffers and without the keep-out, stood at 16 violations by then; which of
the two slows the route was not measured. The ECO stays optional
(``TOP_ECO_REPAIR=1``) and out of the build.
