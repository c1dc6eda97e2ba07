=====================================================================
026 Every level routed and signed off again; the top routes clean
=====================================================================

The build folder started empty. The bank was built from synthesis
(``make ROUTE_CORES=4 FLOW_CORES=4 bank-views``), the DRAM partition from
synthesis with its detailed routing stopped after six iterations
(``make ROUTE_CORES=8 FLOW_CORES=8 dram-views``, commits 0b7e741 and
3dfe18b), and the top from synthesis to GDS on views from both partitions'
global-routing databases (``make TOP_PARTITION_VIEWS=grt FLOW_CORES=4
ROUTE_CORES=8 top-final``), with the repair round of run 025 at global
routing. Each level then had a whole sign-off run, the top and the DRAM
partition with ``--record``, on the routed partition views. The RTL is that
of the freeze.

1. fac_bank
===========

The rebuild repeated run 024 to the figure (ECO stage setup +19.2 ps, hold
+5.8 ps, nothing to swap; mean clock arrival 274.7, 201.9 and 160.8 ps at
SS, TT and FF). Its whole sign-off gave SIGNOFF PASS with 29 checks passed,
setup +13.6 ps at SS and hold +5.8 ps at FF. It was not recorded in
``signoff.csv``, whose bank figures from run 024 are the same.

2. fac_dram
===========

Detailed routing stood at 11 violations from its fifth iteration to its
ninth in a first try, at 11 to 15 minutes an iteration on one busy thread,
and was stopped there. The route stage now ends after six iterations for
this partition (``dram_ROUTE_ITERATIONS``):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 10644.
   [INFO DRT-0199]   Number of violations = 1576.
   [INFO DRT-0199]   Number of violations = 1034.
   [INFO DRT-0199]   Number of violations = 72.
   [INFO DRT-0199]   Number of violations = 14.
   [INFO DRT-0199]   Number of violations = 11.
   Elapsed time: 1:47:05 (8 threads, beside the top's routing)

The faults are not at the edge pins any more. Two are V3 cut-spacing
faults on the clock-gate nets ``clknet_0_u_queue.g_entry[0]`` and
``[26]`` at (94.0, 29.0) and (93.4, 27.4 um), two M3 spacing faults between
nets and a VSS via pad at y 27.83 um, and four M2 end-of-line faults of
one net at a pin of ``g_stage[1].u_stage.g_entry[0].data_low_q[47]``. The
sign-off's routing check counts 8 markers among them.

A stage that destroys the wires of the nets named in the router's report
and routes them alone against the rest was tried on the bank's clean
routed database with two nets named. Its first iteration took 23 minutes
on two threads and left 152 violations, 141 of them M1 and M2 spacing
faults away from the two nets, as the ECO's incremental route did in run
022:

.. code-block:: text

   Viol/Layer          M1     M2     M4     V4     M5
   Metal Spacing       25    116      0      0      1
   Recheck              0      0      5      0      2
   Short                0      0      1      2      0

The stage was not kept. The ECO stage made 181 Vt swaps and no wire
change:

.. code-block:: text

   ECO: before slow setup   16.8 ps, TNS      0.0 ps,    0 endpoints; hold   -0.3 ps, TNS     -0.5 ps,    2 endpoints
   ECO: before fast setup   88.2 ps, TNS      0.0 ps,    0 endpoints; hold    2.1 ps, TNS      0.0 ps,    0 endpoints
   ECO: 206 endpoints within the margins, 181 Vt swaps
   ECO: Vt     slow setup   16.8 ps, TNS      0.0 ps,    0 endpoints; hold    6.1 ps, TNS      0.0 ps,    0 endpoints

The sign-off run, against run 018, is given below. Timing, IR drop and DRC
now pass. The slew misses are no longer on ``test_mode`` but on one
scan-enable net, where a BUFx24 (``place4523``) drives 100 SE pins of the
``data_low_q`` registers over a routed net that the repair at global
routing had judged within the limit.

============================= =============================== ===============================
Figure                        Run 018                         Run 026
============================= =============================== ===============================
Setup, SS                     +1.2 ps                         +5.8 ps
Hold, FF                      -4.2 ps (26 endpoints)          +2.1 ps
Static IR drop                1.391% VSS, 0.712% VDD          0.309%
DRC (judged rules)            52 markers                      0
Routing                       clean                           8 markers (11 router violations)
Slew at SS                    79 pins, 1.095 ns               71 pins, 0.394 ns
Utilisation, routed           57.0%                           56.1%
Verdict                       FAIL                            FAIL (routing, electrical)
============================= =============================== ===============================

The verdict also lists ``slack``, ``ir`` and ``drc``, whose pending rows
named faults that no longer occur. Those rows have been removed.

3. fac_top
==========

Synthesis, placement, the tree and global routing repeated run 025 to the
figure: no overflow, and after the repair round and the retune setup -7.6
ps on one endpoint and hold +3.3 ps on global routes. Detailed routing
ended clean in eight iterations, 2 h 8 min on eight threads at 24.9 GB:

.. code-block:: text

   iteration   0       1       2       3     4    5    6    7
   violations  37,679  7,872   6,476   488   26   5    5    0

The final stage merged both partitions' routed GDS. The table compares the
sign-off run with run 021's.

============================= =============================== ===============================
Figure                        Run 021                         Run 026
============================= =============================== ===============================
Setup, SS                     -419 ps, 599 endpoints          -83.9 ps, 87 endpoints
Hold, FF                      -102.4 ps, 800 endpoints        -8.6 ps, 16 endpoints
Minimum pulse width, SS       met                             -26.5 ps, one register
Slew at SS                    947 pins, 1.169 ns              523 pins, 0.740 ns
Capacitance                   7 pins over                     none over
Port skew, SS                 54.4 ps                         82.0 ps
Routing                       16 violations, 5 shorts         clean
LVS                           one short                       clean
Static IR drop, VDD and VSS   15.36% and 16.01%               6.68% and 7.01%
VDDDLL drop                   3.46%                           within its limit
============================= =============================== ===============================

The worst setup path runs inside the ring stop, from
``g_eject[2].u_eject.pop`` to ``eject_data[115]`` of the same eject buffer:
0.932 ns from clock to data, of which 0.26 ns in three wire buffers,
against a capture clock 81.3 ps earlier than the launch clock.

.. code-block:: text

   0.5527 ^ u_ring_stop.g_eject[2].u_eject.pop$_SDFF_PN0_/CLK
   0.9850 v place7045/Y (BUFx10_ASAP7_75t_L)           55 loads
   1.4842 ^ wire9432/Y (BUFx6f_ASAP7_75t_L)
   1.4089 ^ u_ring_stop.g_eject[2].u_eject.eject_data[115]$_SDFF_PN0_/CLK (capture, 0.4714 after the edge)
   slack -0.0839

The eject data register takes the clock at 471.4 ps, 88 ps before the
mean of 559.3 ps, behind two balance buffers on its own leaf, while the
port skew is led by the west ring registers (``west_flit[231]`` at
477.2 ps). Neither group was traced further in this run. The pulse-width miss and the clock slew of 449 ps at TT come from
one balance buffer, ``clock_balance_178`` at x 153 um, that drives a
single forward-FIFO register placed at x 2 um in the west edge channel
over 151 um of wire.

The drop at the PHY fell from 15.4% to 6.7% with the eight feed points a
bump of run 023. The check still puts the PHY's 45 mW on one node at the
centre of its supply pins, so the drop there is the PHY's own M8 stripes
and the top's M9 between that node and the bumps 18 to 32 um away.

4. Pending rows
===============

The rows of ``signoff/pending`` were rewritten from these runs, and the
rows for faults that no longer occur were removed. The failing checks were
run again with ``--only`` against the new rows: the DRAM partition's
routing and electrical read OPEN and its slack and IR PASS, and the top's
slack, clocks, electrical and levels read OPEN. The top's IR row was not
read again.

5. Not run
==========

The top was built on the partitions' global-routing views, not the routed
ones that its sign-off reads, so a build with the default
``TOP_PARTITION_VIEWS=routed`` would start again from synthesis. No ECO
stage ran on the top.
