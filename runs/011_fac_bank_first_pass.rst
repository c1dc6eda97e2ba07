======================================
011 fac_bank: first pass to GDS
======================================

The bank was placed again with the scan order of run 010, clocked, routed,
filled and streamed to GDS, and the sign-off command was run on it in full.
Its timing views for SS, TT and FF were written one corner a session.

1. Flow
=======

The table gives each stage on four threads.

============== ============ ================================================
Stage          Time         Result
============== ============ ================================================
Clock tree     about 6 min  SRAM clock pins 92.7 to 111.4 ps ahead of the
                            registers' mean of 297.0 ps, 263 hold buffers
Global route   340 s        no overflow
Detailed route 6,445 s      3,622, 412, 277, 98, 8 and 0 violations after
                            iterations 0 to 5
Finish and GDS 130 s        ``6_final.gds``
Views          93 s         mean register clock arrival 264.9 ps (SS),
                            194.9 ps (TT), 155.6 ps (FF)
============== ============ ================================================

Detailed routing took 107 minutes for about 15,000 placed cells, which is the limit on
how fast a level can be rebuilt. Global routing found no layer above 30%
full, and the run had no HB cells, so neither congestion nor those cells
explain it. The cause is not known yet.

2. Sign-off
===========

A second whole run, with the unread fill header bits listed and
``--record``, ended ``SIGNOFF OPEN fac_bank``: 26 checks passed and only
slack stays open. Its figures are in ``runs/signoff.csv``.

Every check passed except the ones below. The clock, port-skew, IR and
utilisation figures are the sign-off command's.

============================ ===================== ============================
Figure                       Value                 Limit
============================ ===================== ============================
Setup slack, worst corner    +26.2 ps              0
Hold slack, FF               -18.1 ps              0
Clock latency, SS            278.5 ps
Clock skew                   57.3 ps
Port skew                    28.7 ps               30 ps
IR drop                      0.543% (3.8 mV)       0.6% (partition share)
Utilisation                  54.5%                 53% (target)
Power, workload              21.9 mW               estimate (typical SRAMs)
============================ ===================== ============================

The hold misses are on input-port registers. The worst is ``eject_data[12]``
to ``eject_data_q[12]`` at FF. Those registers hang on the free branch of
the tree behind four balancing buffers and are clocked up to 26 ps after the
register that the port delays count from, while an input's minimum delay is
zero. The flow's hold repair left them (RSZ-0064).

.. code-block:: text

   fail hold/func/FF: -0.018066 ns (at least 0), eject_data[12] to eject_data_q[12]$_SDFF_PN0_/D;
        280 of 7933 endpoints miss, by 2.033 ns in all

No SRAM input is among the misses. In an OpenSTA session on the flow's
extracted SPEF at FF, the worst hold slack into an SRAM was +34.0 ps
(``u_data_high_sram.u_macro/wd_in[104]``), with the SRAM clock pins 92.7 to
111.4 ps ahead of the registers at SS.

The structure check found 13 unread inputs, ``fill_data[143:131]``, the
fill header bits that the interface specification leaves zero and the bank
ignores. They are now listed under ``[[allow]]`` with that reason. DRC and
LVS found nothing. The kit has no LVS deck, so LVS traced the metal to the
cells' pins and extracted no device.

The project's scan flush ran on the routed netlist: all four chains (950,
950, 950 and 948 flops) returned the pattern after exactly their traced
length.

.. code-block:: text

   SCAN PASS fac_bank: 4 chains, 3798 flops, every one flushed in 1206 shifts

3. Open
=======

The input hold misses need an ECO stage on the routed database, or the port
registers tapped nearer the mean in the tree. The SRAM figures are
estimates, because their views are typical only.
