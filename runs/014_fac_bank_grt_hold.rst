==============================================
014 fac_bank: second hold pass at global route
==============================================

The bank of run 012 was routed once more from its clock tree, with a second
hold pass after global routing (``flow/scripts/grt_repair.tcl``), on seven
threads, and run through the whole sign-off.

1. Global routing
=================

The flow's repair after global routing keeps 20 ps of setup margin, and in
run 012 it stopped with hold missed on the input-port registers
(RSZ-0064). The worst path there, ``fill_data[48]`` to ``fill_data_q[48]``,
read hold -6.9 ps at FF and setup +36.1 ps at SS in a session on the global
routes, so its window was open. The second pass may spend setup down to
zero, with a hold margin of 8 ps:

=================== ============ ============ ==========================
After               Setup (ps)   Hold (ps)    Hold buffers
=================== ============ ============ ==========================
flow's repair       +14.1        -12.4        23
second pass         -1.8         -9.1         101
=================== ============ ============ ==========================

It stopped short again (RSZ-0064). On ``eject_data_q`` the two checks now
miss together: a session on the new global routes read hold -7.3 ps on
``eject_data_q[89]`` and setup -12.1 ps on ``eject_data_q[86]``. A hold
buffer costs about twice its FF delay at SS (the BUFx2 SLVT buffers of the
repair gave 9.0 ps at FF and 17.6 ps at SS), so the window of those bits
closes before their hold is met.

2. Routing and sign-off
=======================

Detailed routing on seven threads left 5,852, 667, 343, 2, 2 and 0
violations after iterations 0 to 5, in 18, 22, 19, 7, 1 and 5 minutes (the
stage took 4,627 s with fill). Finish and GDS took 135 s and the three views
82 s; the views' mean register clock arrival is 276.3 ps (SS), 203.6 ps (TT)
and 162.4 ps (FF).

The whole sign-off run, with ``--record``, ended ``SIGNOFF OPEN fac_bank``:
26 checks passed and only slack is open.

============================ ===================== ===================== ============
Figure                       Run 014               Run 011               Limit
============================ ===================== ===================== ============
Setup, worst corner (SS)     -13.6 ps, 32          +26.2 ps              0
                             endpoints, 268 ps
Hold, FF                     -3.2 ps, 35           -18.1 ps, 280         0
                             endpoints, 32 ps      endpoints, 2,033 ps
Port skew, SS                22.7 ps               28.7 ps               46.9 ps
IR drop (VSS)                0.543%                0.543%                0.6%
Utilisation                  55.0%                 54.5%                 53% target
Clock skew                   43.2 ps               57.3 ps
Power, workload (TT)         22.0 mW               21.9 mW               estimate
Worst SRAM input hold, FF    +36.9 ps              +34.0 ps (flow)       0
============================ ===================== ===================== ============

.. code-block:: text

   fail setup/func/SS: -0.013576 ns (at least 0), eject_data[86] to eject_data_q[86]$_SDFF_PN0_/D;
        32 of 7933 endpoints miss, by 0.2684 ns in all
   fail hold/func/FF: -0.003153 ns (at least 0), eject_data[93] to eject_data_q[93]$_SDFF_PN0_/D;
        35 of 7933 endpoints miss, by 0.0321 ns in all

Every miss is on ``eject_data_q``. The worst setup path carries three hold
buffers (BUFx2 RVT, about 30 ps each at SS) ahead of the input buffer and
the reset gate, and its register's clock arrives 26 ps before the reference
register's, which is the derate's share: early and late derates of 5% on
two clock paths of about 300 ps with no common part. The hold pass thus met
the hold of most bits by spending the setup of others. The leaf balance of
run 012 shows in the clock and port skew, both lower than in run 011.

3. Open
=======

The window of the eject data inputs needs repair that sees each bit's
extracted delay at both corners, which is what the ECO of run 012 was meant
for. The scan flush passed on the final netlist (4 chains, 3,798 flops,
1,206 shifts).
