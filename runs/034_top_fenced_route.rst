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

2. Detailed routing to GDS
==========================

The route stage (``DETAILED_ROUTE_END_ITERATION=12`` on twelve threads)
ended clean in eight iterations, with no antenna violation:

.. code-block:: text

   iteration    0       1      2      3    4   5  6  7
   markers      38,524  8,060  6,570  376  30  5  5  0
   run 026      37,679  7,872  6,476  488  ...        clean after 8

The stage took 173.6 minutes, the supply stage 39 s and the final stage
with the GDS merge 5.0 minutes. The routed picture is
``runs/fac_top_routed_034.png``.

3. Whole sign-off
=================

``signoff run signoff/fac_top.toml -j 12 --record`` on the routed top,
with the partitions' routed views. Failures:

.. code-block:: text

   setup/func/SS       -59.0 ps   32 endpoints, TNS -1,082 ps, worst g_eject[2].u_eject.pop to eject_data[122]
   hold/func/FF        -41.1 ps   87 endpoints, worst g_eject[3].u_eject.eject_data[106] to u_bank3/eject_data[106]
   hold/func/TT        -22.6 ps   10 endpoints, the same path
   pulse_width/SS      -98.2 ps   g_eject[2].u_eject.g_entry[5].data_q[108]/CLK (-59.6 TT, -43.1 FF)
   clock slew/TT       505.3 ps   12 pins, worst the same register's clock pin
   port_skew/SS/clk    47.2 ps    5 of 594 port registers, limit 46.9 ps (run 028: 82.0 ps)
   slew/SS             591 pins   worst 0.941 ns at _53570_/A1 (323 at TT, 291 at FF)
   drop/VSS            2.424 %    17 mV at wire13741 (10.26, 73.44) um, limit 2.4 % (VDD 1.97 %, VDDDLL 0.10 %)

The shift mode fails on the same hold, slew and clock slew items. Passed,
among others: bench, coverage, mutants, equivalence, gate simulation,
crossings, constrained, exceptions, sdc, routing, LVS, power and DRC
(3,436 s of the run's 61 minutes). The verdict line:

.. code-block:: text

   SIGNOFF FAIL fac_top (not signed off): 25 passed; failed: ir; open: slack, clocks, electrical

The worst hold path, read in the FF report: the launching register's clock
arrives at 308.4 ps, ``u_bank3/clk`` at 240.1 ps after the two stages that
the clock retune added at global routing, and the bank's routed view asks
145.8 ps of hold at ``eject_data[106]``. The data takes 41 ps from the
register to the pin. The top was built on the bank's global-routing view
and has no ECO stage that times the boundary on the routed views.

The VSS drop was not on the pending list when the run was made, so the
run's verdict is SIGNOFF FAIL; its row (``fac_top:ir``) was added after
the run, and the run was not repeated.

4. The project's own checks
===========================

.. code-block:: text

   make flat-timing         FLAT TIMING FAIL in 411 s
     func  SS  setup -59.0 ps  hold  +0.7 ps  DFI setup +366.2 ps  DFI hold +97.3 ps
     func  FF  setup +244.3    hold -48.9     DFI setup +469.9     DFI hold +15.8
     shift SS  setup +524.1    hold  +0.7     scan_en no check at 37,057 SE and test-enable pins
     shift FF  setup +691.6    hold -48.9     scan_en no check
   make budgets-check       BUDGETS CHECK FAIL in 371 s: 16 of 36 func groups optimistic
                            (run 027: 21); both shift runs fail on the flat shift run
   make physical            PHYSICAL FAIL: fac_dram utilisation 56.2 % (54 +- 2); channels,
                            bank utilisation 54.6 % and SLVT (top 5.7 %, die 8.0 %) pass
   make scan-flush-fac_top  SCAN PASS: 24 chains, 36,863 flops, every one flushed in 5,441 shifts
   make reset-x             RESET PASS 6 runs
   make dll-supply          DLL SUPPLY PASS on the routed database and the LVS netlist
   make handoff handoff-check  HANDOFF CHECK PASS (HANDOFF_CORES=4); loaded outputs: scan_out[23]
                            +6.85 ps setup and -7.10 ps hold at FF against the design
   make flat-ir             FLAT IR PASS: 2.424 % + 0.543 % = 2.967 % per rail, at most 3 %

The flat hold miss (-48.9 ps) is the top's boundary miss into ``u_bank3``
read through the bank's netlist and SPEF rather than its view. The DFI
hold into the PHY, -2.4 ps in run 027, passes at +15.8 ps.

``make flat-timing FLAT_TIMING_BREAK=liberty`` (the platform's clock gates,
which pass no edge with an enable held at 1) fails as it should: both
shift runs read 64,508 unconstrained endpoints, first ``scan_out[0]``,
since the top's shift SDC still holds ``scan_en`` at 1.

5. Not done
===========

The top's timing ECO (``TOP_ECO_REPAIR=1``) was not run on this top, so
the boundary hold into ``u_bank3``, the eject buffer's setup and pulse
width, the port skew and the slew stay open. ``scan_en`` is still held at 1
in the top's shift SDC, so neither the top's sign-off nor the flat run
times its switch. The budgets were not derived again, and the partitions
were not rebuilt on them.
