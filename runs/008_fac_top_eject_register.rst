===============================================
008 fac_top: eject register and ring-stop merge
===============================================

Run 007 placed the top at -89.8 ps, and at -64.0 ps with ``scan_en`` held
low. Both functional limits were in the ring stop. Every eject buffer loaded
its entries from one 288-bit bus in the same cycle as the take decision that
selected it, and the merge into ``stop_flit`` waited for the east grant at
the first of its 17 AND-OR inputs. Both decisions started from the
destination compare and bank hash of ``west_flit``, which were made after the
west register. This run changes the RTL and the flow's functional SDC, and
places the top again on the floorplan of run 007.

1. Changes
==========

The ring stop's RTL was changed as follows.

============================ ==================================================
Change                       Effect
============================ ==================================================
West compares and bank hash  ``west_for_node``, ``west_next_local`` and
                             ``west_bank`` are registered in the west stage
                             from the ring pins, so every ring-stop decision
                             starts from registers.
Eject register               The taken flit and the four push bits are
                             registered once in the ring stop. Each eject
                             buffer counts the flit against its depth from the
                             cycle in which it was taken.
Eject select                 The register loads the local buffer's head or
                             ``west_flit``, chosen by the buffer's registered
                             ``nonempty``. The decision reaches only the
                             register's clock gate and the push bits.
East merge                   The transit and forward sources are chosen by
                             their buffers' ``nonempty`` and the local
                             responses by the round-robin pick, all from
                             registers. The grant then meets the data in one
                             AND-OR of three inputs.
============================ ==================================================

The pass-through latency is unchanged at three cycles. A local request now
has its first beat at the bank four cycles after it arrived on
``ring_in_flit``, one cycle later than before, which section 4.1 of the
Sweetgale-FAC Interface Specification now states.

The flow's functional SDC now holds ``scan_en`` at 0, as sign-off's
functional mode does. Left free with its 375 ps input delay, the enable tree
to the 17,947 scan flops was the worst path of run 007 and drew repair onto
it. Hold repair of the shift paths belongs to the clock-tree stage, which
must time them against the shift-mode SDC.

2. Result
=========

After synthesis the top has 39,340 cells of its own, 1,528 more than
before, mostly the 288 eject register bits and the three 288-bit source
selects. Design repair after global placement left 91 failing endpoints, all
on the eject buffers' beat registers, and the capped setup repair cleared
them in 26 iterations.

.. code-block:: text

   [INFO RSZ-0099] Repairing 1 out of 91 (0.00%) violating endpoints...
          0* | ... | -136.838 |  -586.2 | -1123.6 | 91 | u_ring_stop.g_eject\[1\].u_eject.eject_data\[15\]$_SDFF_PN0_/D
       final | ... |   30.095 |     0.0 |     0.0 |  0 | u_ring_stop.g_eject\[1\].u_eject.eject_data\[14\]$_SDFF_PN0_/D
   wns 30.7 ps
   tns 0.0 ps

The table below compares the placed top with run 007, at SS with ideal
clocks. The global placement figures of run 007 include the free
``scan_en`` tree, and its functional figures are those with ``scan_en`` held
low.

=========================== ====================== ======================
Figure                      Run 007                This run
=========================== ====================== ======================
Cells after synthesis       37,812                 39,340
Worst slack, global pl.     -310.5 ps              -254.0 ps
TNS, global pl.             -1,242.7 ns            -9.3 ns
Failing after design repair 19,745                 91
Worst slack, placed         -89.8 ps               +30.7 ps
Worst slack, placed, func.  -64.0 ps               +30.7 ps
TNS, placed, func.          -14.3 ns               0
Worst ``stop_flit`` slack   -64.0 ps               +78.6 ps
Gate                        PASS                   PASS
=========================== ====================== ======================

The worst placed path now lies inside one eject buffer. It runs from the
second-beat register through the beat select fan-out to the AND-OR over the
eight entries and the beat register. Of its 851 ps, 427 ps are buffers and
wire and 365 ps are logic.

.. code-block:: text

   u_ring_stop.g_eject[1].u_eject.pop$_SDFF_PN0_/QN          (SDFHx1)    58.9
   three buffers, fanout 8, 5, 17                                        266.7
   OR2x4, two buffers                                                    548.1
   OA22, OA211, OA211, AOI21, one buffer                                 850.8
   u_ring_stop.g_eject[1].u_eject.eject_data[14]$_SDFF_PN0_/D  slack     +30.7

The worst slack into each group of the changed logic is given below.

================================== ========= ==========================================
Endpoints                          Slack     Startpoint
================================== ========= ==========================================
``stop_flit`` (288)                +78.6 ps  ``u_ring_east.downstream_credit[0]``
eject register (288)               +213.7 ps reset synchroniser
eject buffer entries (9,216)       +49.6 ps  reset synchroniser
push bits (4)                      +312.5 ps ``u_ring_west.west_bank[1]``
west stage (296)                   +123.4 ps ``u_ring_west.west_bank[1]``
================================== ========= ==========================================

3. Checks
=========

The RTL testbench passes through sign-off (design and bench) with 1,000
accumulates per thousand cycles at the ring port, 502 per bank and a
pass-through of 3 cycles. The early sign-off run on the synthesized netlist
passes lock, exceptions, constraints and SDC. Verilator's lint with every
warning enabled finds nothing in the ring-stop modules. The floorplan check
and the gate after global placement pass.

4. Not checked
==============

Clocks are ideal, and hold, the shift mode, routing and IR were not run.
The region utilizations of run 007 were not measured again. The stall rate
of the eject buffers with the extra cycle of occupancy was not measured
beyond the bench's sustained workload.
