=========================================
006 fac_top: placed timing and eject bus
=========================================

The top was placed on the floorplan of run 005 with scan flops, clock gates,
5% OCV and 28 ps of setup uncertainty, and legalised for the first time. Its
placed worst slack at SS is -164.8 ps against the -47 ps aimed for. The
remaining paths are set by the ring stop's structure, so the fix is in the
RTL and is described below.

1. Worst paths before repair
============================

After the resizer's design repair, 24,958 endpoints failed. They fall into
two groups.

.. code-block:: text

   violating endpoints 24958
   u_ring_stop.g_eject[0].u_eject.g_entry[*].data_q    4294   -398.5
   u_ring_stop.g_eject[1].u_eject.g_entry[*].data_q    4387   -374.3
   u_ring_stop.g_eject[3].u_eject.g_entry[*].data_q    4374   -372.7
   u_ring_stop.g_eject[2].u_eject.g_entry[*].data_q    4223   -371.6
   startpoint scan_en                                  15274 paths

The worst path ran from one eject buffer's ``not_full`` to another's entry
register. Of its 1,258 ps, about 750 ps were buffers and wire:

.. code-block:: text

   u_ring_stop.g_eject[1].u_eject.not_full/QN  (SDFHx1, 22.8 fF, 221 ps slew)  144.9
   three buffers to the take logic                                              234
   take and select logic (AND2, OR3, AND4, AOI21, OA21, NAND2)                  228
   select fan-out, five buffers (fanout 2, 5, 26, 14, 15)                       348
   eject bus mux (OA221, AOI21)                                                  78
   three buffers to the 32 entry registers of bit 129                           225
   u_ring_stop.g_eject[0].u_eject.g_entry[2].data_q[129]/D               slack -398.5

The second group is the ``scan_en`` tree. The flow leaves ``scan_en`` free
with a 375 ps input delay, so its paths to the 17,947 scan flops of the whole
die are timed at the functional period. Sign-off holds ``scan_en`` low in
functional mode and times shift at 10 ns, so these paths do not exist there.

2. Repair
=========

The partitions' repair after detailed placement (30 ps margin, every
violating endpoint) was stopped after 420 iterations in about five minutes,
with 27,407 endpoints still in its list. At that rate the whole list would
have taken hours. The top now runs the same repair on the worst path only, capped at
800 iterations (``flow/fac_top/place_repair.tcl``). It took 336 s.

.. code-block:: text

   [INFO RSZ-0099] Repairing 27407 out of 27407 (100.00%) violating endpoints...
          0* |  ... | -400.802 |   -11026.9 | -4796153.0 |  27407 | u_cfg_shadow.rdc_count\[0\]$_SDFF_PN0_/SE
        655+ |  ... | -169.285 |    -5187.1 | -2013410.2 |  26540 | u_cfg_shadow.status_data\[12\]$_SDFFE_PN0P_
   wns max -164.82

The worst path after repair runs from the west ring register through the
destination compare, the local-or-forward decision and the eject bus select
into bank 3's eject buffer, across the die:

.. code-block:: text

   u_ring_west.west_flit[284]/QN (SDFHx2)                                        56.5
   two buffers to the compare (XOR2, OR3)                                       229.1
   two buffers, decision (NOR3, NAND2)                                          204.3
   select fan-out, six buffers (fanout 1, 3, 1, 7, 17, 9)                       254.8
   eject bus mux (OA222, OA22, AOI21)                                           144.2
   three buffers to 16 entry registers                                          150.6
   u_ring_stop.g_eject[3].u_eject.g_entry[4].data_q[187]/D   arrival 1039.3  slack -164.8

The ``scan_en`` group ends at -127.2 ps on ``u_cfg_node.cfg_out_data[9]/SE``.

3. Cause and proposed fix
=========================

Every eject buffer's entries load from one 288-bit eject bus in the same
cycle as the decision that selects it: the head of the local class FIFO, or
the west register itself when that FIFO is empty. Each bus bit fans out to
32 entry registers in four buffers whose banks' ports are 151 um apart, and
the select reaches 288 muxes. With the select depending on all four
``not_full`` flags and on the west register at the die's west edge, the path
crosses the die twice in one cycle. No placement shortens it, and the
layout picture shows the top's 17,947 flops spread over the ring-stop
region, the spine and the channels.

The fix belongs in ``fac_ring_stop`` and ``fac_ring_eject``: register the
eject bus and the four push bits once (``eject_bus_q``, ``eject_push_q``)
and let each eject buffer load from that register, counting the flit in
flight in ``not_full`` (the buffer reports full at ``EJECT_DEPTH - 1``). The
decision cycle then ends at one 288-bit register beside the FIFO heads, and
the fan-out to the entries gets a cycle of its own. Only the local eject
path gains a cycle. The pass-through path (west register, ring-stop
register, east register) is unchanged, so its limit of 4 cycles still holds.
The ``scan_en`` group needs a pipelined scan enable per region, or a flow
budget for ``scan_en`` that matches sign-off's modes.

4. Result
=========

The table below gives the top before and after placement repair, at SS with
ideal clocks.

======================== ======================== ========================
Figure                   After design repair      Placed (after repair)
======================== ======================== ========================
Worst slack              -398.5 ps                -164.8 ps
TNS                      -3,451.0 ns              -1,790.2 ns
scan_en group            -324.6 ps                -127.2 ps
Instances (top's own)    47,383                   47,891
Cell area                9,446.4 um2              9,462.0 um2
Utilization, all rows    49.7%                    50.3%
Ring-stop rows           70.1%                    70.7%
SLVT share               5.2%                     6.1%
Detailed placement       failed (DPL-0008)        legal
======================== ======================== ========================

The scan chains end on a buffer beside their last flop, as in the
partitions. Chain 21 ends on ``u_ring_west.west_flit[33]`` at the west edge,
whose ``scan_out`` pin is on the north edge, so the wire to the pin hangs on
that buffer and not on the functional net.

5. Not checked
==============

Clocks are ideal, hold and the shift mode were not run, and no repair was
run on the whole list of failing endpoints. The RTL change above is
proposed, not made.
