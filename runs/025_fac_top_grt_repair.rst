=====================================================================
025 fac_top repaired on global routes; fac_dram pins clear of straps
=====================================================================

The build folder started empty. The bank was built again from synthesis
(``make ROUTE_CORES=4 bank-views``), the DRAM partition from synthesis with
a wider pin clearance (``make ROUTE_CORES=6 dram-views``, cut off in
detailed routing), and the top through global routing on views from both
partitions' global-routing databases (``make TOP_PARTITION_VIEWS=grt
FLOW_CORES=8 ROUTE_CORES=8 top-grt``) with one round of repair ahead of the
clock retune (commits 27a919b and 4e0462c). The RTL is that of the freeze.

1. fac_bank
===========

The rebuild repeated run 024: placed setup +21.0 ps, ECO stage setup
+19.2 ps at SS and hold +5.8 ps at FF, nothing to fix, mean clock arrival
274.7, 201.9 and 160.8 ps at SS, TT and FF. No sign-off run was made on it
in this run; run 024's stands.

2. fac_dram pins
================

In run 022 detailed routing ended with 25 faults where wires leaving the
south pins on M5 ran up beside strap ends about 60 nm from them; the pins
themselves were clear. ``pins.tcl`` now tests a north or south pin's track
for ``PIN_GRID_REACH`` (1 um) inward as well, with 96 nm of clearance.
East and west pins are not extended: with the rails' via pads 0.5 um
inside the edge, a first try found no free M4 track (FLW-0905) and stopped.
782 pins moved (650 in run 022). Detailed routing, on six threads:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 10644.
   [INFO DRT-0199]   Number of violations = 1576.
   [INFO DRT-0199]   Number of violations = 1034.
   [INFO DRT-0199]   Number of violations = 72.
   [INFO DRT-0199]   Number of violations = 14.
   [INFO DRT-0199]   Number of violations = 11.
   [INFO DRT-0199]   Number of violations = 11.
   Viol/Layer          M2     M3     V3     M4     M5
   CutSpcTbl            0      0      2      0      0
   EOL                  1      0      0      0      0
   Metal Spacing        0      2      0      2      1
   eolKeepOut           3      0      0      0      0

Run 022 read 37, 37, 25 and 25 at the same stage, mostly M5. The run was
stopped at the end of the session before its last iterations, its ECO,
views and sign-off, so the partition has no routed result in this run.

3. fac_top at global routing
============================

Placement read +54.7 ps, the tree stage -154.6 ps after balancing (root
delay 3 stages, latest block pin 12.3 ps early). Global routing ended with
no overflow on any layer (818,063 um). Before repair: setup -366.1 ps on 45
endpoints, worst ``u_bank0/eject_data[127]`` and the ring stop's local
FIFO clock gates; hold -24.8 ps on 560 endpoints.

The round (``grt_repair.tcl``) ran repair_design first; in run 024 it had
stopped on EST-0104 after the clock retune's incremental routes, and here,
ahead of the retune, it ran:

.. code-block:: text

   [INFO RSZ-0034] Found 286 slew violations.
   [INFO RSZ-0036] Found 8 capacitance violations.
   [INFO RSZ-0038] Inserted 531 buffers in 275 nets.
   Took 253 seconds: repair_design -verbose
   [INFO RSZ-0094] Found 20 endpoints with setup violations.
   [INFO RSZ-0040] Inserted 11 buffers.
   [INFO RSZ-0046] Found 857 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 65 hold buffers.
   max displacement           95.4 u
   repair round 1
   worst slack max -7.6
   worst slack min 3.3
   CTS: retune round 1, u_bank0/clk 2.4 ps from its lead (mean 534.3 ps)
   CTS: retune round 1, u_phy/clk 6.2 ps from its lead (mean 534.3 ps)
   after the clock retune
   worst slack max -7.6
   worst slack min 3.3

Legalisation placed every buffer (no placement failure) with the wide
reach, and the incremental route wrote no congestion report, that is, no
overflow. The stage took 2,918 s on eight threads. Setup on global routes
is -7.6 ps on one endpoint (TNS -7.6 ps), within the 20 ps that the
closure plan asks before detailed routing; hold is met.

4. Not run
==========

The top was not routed in detail, and these figures are on the
partitions' global-routing views, not their routed ones; the sign-off
reads the routed views. Slew after repair was read only through
repair_design's own count, not by sign-off. Next: the DRAM partition's
routing to its end, ECO, views and sign-off, then the top on the routed
views with this stage, detailed routing and a whole sign-off run.
