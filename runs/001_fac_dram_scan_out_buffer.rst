=====================================================
001 fac_dram: scan-out buffer and repair at placement
=====================================================

The DRAM partition was placed at 127.008 x 96.960 um and 54.1% utilization
with scan flops, clock gates, 5% OCV and 28 ps of setup uncertainty. It
missed setup by 89.7 ps at SS on two bank 0 fill outputs, and by 1.6 ps on
``dram_ready``. The worst path was as follows.

.. code-block:: text

   Startpoint: u_fill.g_port[0].data_q[110]$_DFF_P_
   Endpoint: bank0_fill_data[110] (output port clocked by clk)
   Fanout    Cap   Slew  Delay   Time   Description
        2   22.6  292.4  163.5  163.5 ^ u_fill.g_port[0].data_q[110]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        1    0.8   55.1   46.1  209.5 v _32415_/Y (INVx1_ASAP7_75t_R)
        1    7.5   40.6   48.2  257.7 v output879/Y (BUFx2_ASAP7_75t_L)
                                -89.7   slack (VIOLATED)

1. Cause
========

Both failing registers (``data_q[110]`` and ``data_q[97]`` of port 0) were
placed at the west edge, within 2 um of their pins. Each was the last flop
of a scan chain (0 and 1), and the stitch had connected ``scan_out[0]`` and
``scan_out[1]`` straight to its QN net. Those pins stand on the north edge,
about 105 um away, so the functional net carried the whole wire to them.

.. code-block:: text

   QN net _05554_
     u_fill.g_port\[0\].data_q\[110\]$_DFF_P_/QN SDFHx1_ASAP7_75t_L (1.512, 17.55)
     _32415_/A INVx1_ASAP7_75t_R (1.674, 18.09)
     PORT scan_out[0] (26.784, 96.72)

The resizer could not upsize the x1 scan flop either, because SDF* was
dont_use in every stage.

2. Fix
======

The stitch now places a BUFx2 beside the last flop of each chain and moves
the scan output onto it, so the long wire hangs on its own net. This alone
took the worst slack to -4.6 ps, on ``dram_ready``. Setup repair now runs
after detailed placement with the SDFH sizes usable (they stay dont_use in
synthesis). With a 10 ps margin it changed the threshold voltage of four
cells and sized no flop.

.. code-block:: text

      Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   | ...
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -4.627 | ...
       final |       0 |       4 |        0 |      0 |     0 |    +0.0% |   12.450 | ...
   [INFO RSZ-0051] Resized 4 instances: 0 up, 0 up match, 0 down, 4 VT

3. Result
=========

The table below compares the placed partition before and after, at SS with
ideal clocks.

==================== ================ ================
Figure               Before           After
==================== ================ ================
WNS                  -89.7 ps         +12.5 ps
TNS                  -160.9 ps        0.0 ps
Failing endpoints    3                0
Cells (synthesis)    20,415           20,415
Instances (placed)   not recorded     23,249
Cell area            3,512.0 um2      3,512.3 um2
Utilization          54.1%            54.1%
Floorplan check      PASS             PASS
Gate                 PASS             PASS
==================== ================ ================

The cell area and utilization before were read on the global placement
database, the other figures on the placed one.

The worst endpoints are now port registers that also feed logic inside the
partition, so the placer keeps them between their pins and their loads:
``dram_ready`` at +12.5 ps, ``bank0_fill_valid`` at +15.2 ps, ``dfi_bank[0]``
at +15.6 ps and ``miss_event`` at +17.4 ps. The ``scan_en`` tree reaches its
flops with +13.4 ps, against the half-period budget of the flow SDC.

4. Not checked
==============

Clocks are ideal, so the skew at the port registers after the tree is not
counted yet. Hold, the shift mode and routing were not run. Placement bounds
for the port registers and other SRAM orientations were not tried, because
no failing path pointed at them. If the tree takes more than the remaining
margin from the port paths above, the fix is a separate output copy of each
of those registers in the RTL, which keeps the pipeline as it is.
