==========================================================
036 The top on the dateline rule, to the clock tree
==========================================================

The top was laid out again from synthesis on the RTL with the ring's
response dateline and the wrapping response class (commit baa98fb and the
held pick of the local responses), on the constraints of commit 7919ed8 and
the partitions' routed views of run 033. Threads: four up to placement,
twelve from the clock tree on (``make ROUTE_CORES=12``). Questions: what
does the second forwarded buffer cost the top, and does the tree stage
still place every cell?

1. Synthesis and placement
==========================

.. code-block:: text

   stage                     first build (before the   second build     run 035, second
                             held pick)                (baa98fb)        build (8448828)
   synthesis, own cells      38,328                    38,268           35,212
   placement                 +16.8 ps                  +28.5 ps         +31.0 ps
   tree stage                DPL-0036, 1.6 min         32.8 min         18.3 min

The wrap buffer adds 3,056 cells to the top's own logic (38,268 against
the 39,000 that 1.5 times the locked ceiling of 26,000 allows). The placed
picture is ``runs/fac_top_placed_036.png``. As in run 035 the bank 0 eject
buffer's registers spread from the ring-stop region west along the spine
(x 2 to 160 um in run 035's tree database).

2. Clock tree
=============

The first build's tree stage stopped 94 s in, in the legalisation of the
stage's own script right after the tree was built:

.. code-block:: text

   [INFO DPL-0035]  clkload498
   [ERROR DPL-0036] Detailed placement failed.
   Error: cts.tcl, 53 Detailed placement failed in CTS: DPL-0036

``clkload498`` is an INVx4 of the tree for the gated clock of the bank 0
eject buffer's entry 1, at (96.1, 111.9) um in the spine between
``u_bank2`` and ``u_bank0``, with no free site within the default reach of
500 sites and 100 rows. The wider reach that run 035 gave the common
repair's legalisation now applies to every legalisation of the stage, from
a preparation script of the top's own (``flow/fac_top/cts_prepare.tcl``,
ahead of the common ``cts_prepare.tcl``).

The second build's stage then placed every cell:

.. code-block:: text

   balance            949 groups, 17,318 registers, 469.6 to 739.1 ps at SS, target 650.6 ps;
                      566 buffers, then 610.6 to 739.1 ps, 21 groups 10 ps or more early
   block pin chains   62 buffers, 6 port drivers; partitions 264.5 to 291.7 ps ahead of the
                      mean of 544.9 ps (leads 274.7 and 286.1 ps), PHY 97.7 ps (110 ps)
   cfg_clk            385.6 ps at its registers against 618.0 ps at the shadow's clk
                      registers, as first measured by cfg_clock.tcl
   repair             setup -331.0 ps before, 1,708 hold endpoints, 2,591 hold buffers
   after the stage    setup -50.3 ps (TNS -309.9 ps), hold -9.9 ps
   clock repeaters    none (no register clock wire over 40 um)

The stage's log was overwritten when the stage was started again (section
4), so the ``cfg_clk`` delay that the stage inserted and its result are not
on record; the figures above are the lines read from the log while it
stood.

3. Hold repair on global routes, and the tree stage's order
===========================================================

Run 035's hold repair on global routes was sampled with gdb three times.
Each sample was inside one hold buffer's insertion, with the router
redoing its whole-grid congestion pass (``RepairHold::makeHoldDelay``,
``GlobalRouter::updateDirtyRoutes``, ``FastRouteCore::run``), a pass that
grows slower with every incremental route the session has made. On run
035's tree database:

.. code-block:: text

   repair after global routing                          pace
   hold, after repair_design and setup repair           under 10 iterations in 40 min (stage)
   hold, right after global_route                       about 35 iterations a minute
   hold, after legalising and a new full global_route   27 iterations a minute, steady
   repair_design in the routing session                 1,541 s (stage)
   repair_design in a new session on stored routes      112 s

The hold repair also legalises by itself at the default reach, and with
repair_design's buffers still over the partitions it stopped on DPL-0036
for 164 of them. ``flow/fac_top/grt_repair.tcl`` now legalises after
repair_design, and before the hold repair it legalises and routes the
whole block again.

The largest misses on global routes came from the tree stage itself. The
``cfg_clk`` delay aimed at the shadow's arrival before the balance and the
block pin taps moved it (684.5 ps against 631.4 ps at SS), and the SDC's
BUFx2 at the ``cfg_clk`` pin drove the wire to the tree's root (89 ps on
placement, 186 ps on global routes), so on global routes the ``cfg_clk``
registers came at 828.6 ps against the shadow's 642.5 ps and ``scan_en``
missed hold at their SE pins by up to 175.2 ps. The clock repeaters ran
straight across ``u_bank2`` and came after the stage's hold repair; the
worst endpoint (-213.2 ps at the scan input of an entry register of the
bank 0 eject buffer) is clocked through them. ``cts_repair.tcl`` now runs
the ``cfg_clk`` delay and the repeaters after the balance and block pin
taps and before the stage's repair, ``cfg_clock.tcl`` drives the pin's wire
with a BUFx12f, and ``clock_reach.tcl`` routes a chain along x or y first
where its straight line crosses a block. A trial on run 035's placement:

.. code-block:: text

                                         run 035          trial
   cfg_clk against the shadow (SS)       684.5 / 631.4    629.4 / 630.7 ps
   tree stage setup / hold               -0.8 / -65.2     -0.8 / +4.4 ps
   global routes, hold before repair     -175.2 ps        -34.6 ps (770 endpoints)
   global routes, overflow edges (M6)    2,376 (2,123)    2,564 (2,229)
   hold repair on global routes          no progress      -31.5 to -18.0 ps in 25 min, stopped

The capacity-0 overflow over ``u_bank2``'s west edge (x 12 to 21 um, y 59
to 99 um) comes from the west ring registers' outputs, their hold and
place buffers and bank 0's eject data in the west channel, and is still
open.

4. Tree stage with the clock changes
====================================

The second build's tree stage was run again with the changes of section 3
(31.8 min at twelve threads):

.. code-block:: text

                         before the change        with it
   cfg_clk delay         not on record            10 BUFx4, 569.1 ps against 574.1 ps at SS
                                                  (313.5 ps before the chain)
   clock repeaters       none                     none
   hold repair           1,708 endpoints,         1,761 endpoints, 2,613 buffers
                         2,591 buffers
   after the stage       -50.3 / -9.9 ps          -49.9 / +4.8 ps (setup TNS -320.1 ps)

5. Global routing, first route
==============================

Global routing with the new repair order was started on the tree database
of section 4. Its first route took 43.6 minutes and ended with congestion:

.. code-block:: text

   Layer   Usage    Overflow (edges)
   M3      34.82%   10
   M4      43.99%   178
   M5      31.30%   107
   M6      33.42%   2,235
   M7      9.40%    142
   total   30.82%   2,672 (run 035: 2,376)

It laid 1,026,734 um of wire (run 035: 874,353 um) and read setup
-1,025.7 ps and hold -178.1 ps before repair (run 035: -427.3 and
-175.2 ps), so the second forwarded buffer adds about 150 mm of wire and
more than doubles the setup miss on global routes. The stage was stopped in
its repair_design when the session ended, so the worst paths were not
read and there is no global-routing database.

6. Not done
===========

The repair on global routes, detailed routing, the final stages, the whole
sign-off of the top and the own checks have not run on this RTL. The next
run must first read the -1,025.7 ps paths and the congestion map of this
route, with the wrap buffer's placement in the ring-stop region.
