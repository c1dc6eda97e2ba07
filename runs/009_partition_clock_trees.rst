=========================================
009 Partitions: clock trees and SRAM taps
=========================================

The bank and DRAM partitions were taken from their placed databases (runs 002
and 003) through the clock tree with the stock tree builder, BUFx4, BUFx8 and
BUFx12f buffers in LVT and clock wires estimated on M5. The SDC is read again
after the tree with ``clock_tree_built`` set, so that port delays count from
the registers' mean clock arrival, and setup and hold are repaired at SS and
FF in one session. Three attempts were needed.

1. Attempts
===========

The first attempt timed ``scan_en`` at the functional period, since the flow
leaves it free for hold repair of the shift paths. With the built tree, the
clock gates' test-enable pins failed setup in the DRAM partition.

.. code-block:: text

   0* | ... | -131.000 | -187.5 | -7428.1 | 3453 | u_fill.g_port\[1\].u_gate_port.u_icg/SE

Shift runs at 100 MHz, so the flow now times ``scan_en`` for hold only. The
same attempt hung the SRAM clock pins on the tree net whose driver arrived
nearest the target, which put them 70 to 128 ps after the bank's registers
instead of 100 ps ahead, because the chosen leaf net's driver stood far from
the SRAMs.

The second attempt drove the three bank SRAMs from one buffer at their
centroid and reached only 37 ps of advance. Its hold repair found 2,794
failing endpoints, all on scan links (``SI`` pins), worst -47.1 ps with a
hold margin of 12 ps, and stopped at the resizer's buffer limit.

.. code-block:: text

   [INFO RSZ-0032] Inserted 3319 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

2. Fixes
========

The following changes went into the third attempt.

============================= ================================================
Change                        Reason
============================= ================================================
One buffer per SRAM clock pin The buffer stands at the pin. Its input net is
                              chosen from the tree nets of ``clk`` and refined
                              from the measured driver-to-pin delay.
Hold margin 5 ps              A margin of 12 ps needed a buffer on nearly
                              every scan link.
HB delay cells freed          The platform bars them with every ``*xp*`` cell.
DRAM SRAMs 60 ps ahead        Their inputs need 50 ps of hold at every corner.
============================= ================================================

3. Result
=========

The table gives the third attempt after repair, with clock wires estimated
on M5 and no routing.

============ ================ ============= ============ ============ =============
Level        Mean clock (ps)  SRAM lead     Setup (ps)   Hold (ps)    Hold buffers
============ ================ ============= ============ ============ =============
fac_bank     307.7            101 to 104    +21.8        -15.3        1,600
fac_dram     351.4            57.5 and 89.2 -14.3        -13.3        1,976
============ ================ ============= ============ ============ =============

The remaining hold misses are scan links between a gated and a free branch
of the tree, where the gated flop's clock arrives 30 to 100 ps later. The
DRAM partition's setup miss is on the miss-record inputs, whose capturing
flops are clocked about 55 ps before the register that the port delays count
from. The registers' clock arrivals spread over about 80 ps in both
partitions, so the port registers are not all within 30 ps of the mean. Both
databases went on to routing to find the remaining problems (run 010).
