===================================================
012 Partitions: leaf balance, second hold pass, ECO
===================================================

Both partitions were clocked again from their placed databases of run 010,
at commit f8ca528. The DRAM partition was routed on eight threads, finished,
streamed to GDS and run through the whole sign-off. The bank's routing, on
seven threads, was stopped in its third iteration for run 014, which adds a
hold pass at global routing. A hold ECO on the routed bank of run 011 was
tried beside them.

1. Cause
========

Runs 010 and 011 left the partitions' port registers outside their window.
A port register counts its 200 ps from the registers' mean clock arrival.
After the tree, the arrivals at SS spread widely, so an early port register
missed setup and a late one hold:

=========== ===================================== =====================
Level       Register arrivals at SS after the     Port misses (run 010,
            tree (``CTS: balance`` line)          011)
=========== ===================================== =====================
fac_bank    298.0 to 347.6 ps                     hold -18.1 ps at FF
fac_dram    346.0 to 404.3 ps                     setup -23.5 ps at SS,
                                                  hold -16.7 ps
=========== ===================================== =====================

In the DRAM partition the worst setup path captured in a register 114 ps
before the mean: the free branch of its tree had three balancing buffers
fewer than the branches behind the clock gates. Trials on the clock-tree
databases of run 010 showed the window itself: with the reference register
and the port register at the same mean arrival, the early and late derates
apply to the two clock paths with no common part, which costs about 10% of
the insertion delay, so an input path needs about 10 ps more than its two
cells at FF.

2. Fix
======

``flow/scripts/clock_balance.tcl`` runs after the tree. It groups the
registers of ``clk`` by their leaf driver and delays every group more than
10 ps before the 95th percentile of the arrivals with BUFx4 buffers in front
of that driver, one round at a time; a driver that also feeds other clock
cells first gets a BUFx8 of its own for its registers. The SDC is then read
again, so that the port delays count from the new mean, and the SRAM clock
pins are tapped from it. After the first repair (setup margin 20 ps, hold
margin 5 ps), a second hold pass may spend setup down to zero.

.. code-block:: text

   fac_bank: CTS: balance 365 groups, 3802 registers, 298.0 to 347.6 ps at SS, target 343.9 ps
             CTS: balance added 170 buffers; registers now 332.1 to 361.2 ps at SS, 2 groups still 10 ps or more early
   fac_dram: CTS: balance 565 groups, 5778 registers, 346.0 to 404.3 ps at SS, target 399.6 ps
             CTS: balance added 541 buffers; registers now 384.8 to 416.6 ps at SS, 6 groups still 10 ps or more early

A first version grouped only the drivers that fed registers alone and left
373 groups of the DRAM partition out; its mean then moved less than the
port registers, and their hold got worse (-35 ps). A target at the 90th
percentile left the latest tenth after the mean. Both were changed before
this run.

=========== =========== ========== ============= ============= ============
Level       Stage       Setup (ps) Hold (ps)     SRAM lead     Time
=========== =========== ========== ============= ============= ============
fac_bank    clock tree  -3.3       -7.2          101.6 to      189 s
                                                 104.5 ps
fac_dram    clock tree  -3.1       -8.4          49.4 and      302 s
                                                 57.5 ps
fac_bank    global      +14.1      -12.4                       404 s
            route
fac_dram    global      +6.5       -13.8                       754 s
            route
=========== =========== ========== ============= ============= ============

The clock-tree figures are the flow's, with estimated wires. At global
routing the DRAM partition's hold repair stopped on the input-port
registers ``g_stage[0].u_stage.beat_data`` (RSZ-0064), whose setup margin of
20 ps it would not spend.

3. Routing
==========

On eight threads the DRAM partition's detailed routing left 10,378,
1,719, 1,240, 265 and 149 violations after iterations 0 to 4, about 37, 54,
37, 25 and 10 minutes, and then hung near 110: 108 after iterations 10 and
11. The report after iteration 10 puts all 108 at the partition's edges:
on M5 at the south edge (y under 0.5 um), where the DFI pins and the bank2
and bank3 ports meet the grid's M5 straps and the row rails, and on M4
along the west edge (x under 10 um, y 30 to 90 um), on the bank0 port:

.. code-block:: text

   Metal Spacing  net:bank3_miss_data[138] net:VSS  (124.560, 0.247) - (124.608, 0.467)  M5
   Metal Spacing  net:dfi_rddata[99] net:VSS        (48.960, 0.247) - (49.008, 0.323)    M5

The pins were placed on the routing tracks without regard to the straps;
they need to keep clear of them.

The violations fell to 68 after iteration 21, then to 9, and to 0 after
iteration 27; the stage took 12,675 s. Finish and GDS took 190 s and the
three views 153 s; their mean register clock arrival is 300.4 ps (SS),
222.6 ps (TT) and 178.2 ps (FF).

4. DRAM sign-off
================

The first whole run failed on every check whose pending row still said
that the partition had no routed database, as it should. Those rows were
removed, the 52 fill header outputs that the partition drives low were
listed under ``[[allow]]`` with the interface specification's reason, the
real misses were listed in ``signoff/pending``, and the run was repeated.

=============================== ======================== =====================
Figure                          Value                    Limit
=============================== ======================== =====================
Setup, worst corner             +1.0 ps                  0
Hold, FF                        -8.8 ps, 89 endpoints    0
Slew, SS                        1.133 ns, 121 pins       0.32 ns
IR drop, VSS                    1.055% (7.38 mV)         0.6% (share)
DRC                             44 spacing markers       0
Mutants (all / control)         23 of 30 / 16 of 20      85% / 70%
Power, workload (TT)            15.7 mW                  estimate
Port skew, SS                   26.4 ps                  46.9 ps
Clock skew                      61.3 ps
Utilisation                     56.8%                    54% target
=============================== ======================== =====================

The repeated run ended ``SIGNOFF OPEN fac_dram``: 22 checks passed, and
mutants, IR, DRC, slack and electrical are open with their rows.

The hold misses are the input-port registers of the miss-record stages,
which this run repaired without the hold pass of run 014. The slew misses
come from one INVx1 that drives 59 loads, which the flow's repair did not
see at global routing. The VSS drop peaks at the SRAM clock tap in the top
row. The DRC markers sit on the port pins along the west and south edges,
where detailed routing also lingered. Eleven mutants survive, in the
counters, the initialisation round trip, the arbiter and the fill buffer;
the bench needs cases that observe them. The scan flush passed on the
final netlist (4 chains, 5,774 flops, 1,700 shifts).

4. Hold ECO trial
=================

``flow/scripts/eco.tcl`` was run once on the bank's ``6_1_fill.odb`` of run
011, on two threads. Its own extraction read setup +19.4 ps and hold
-28.9 ps, hold repair at zero setup margin added 313 buffers, and only they
moved in legalisation (largest move 4.9 um). The incremental detailed
routing then reported 216,630 violations at 30% of its first iteration and
had not passed 40% after 40 minutes, where it was stopped. The cause is not
found, so the script is kept out of the flow.
