==============================================
003 fac_dram: 30 ps repair margin at placement
==============================================

After the scan-out buffer, the DRAM partition met setup at placement by
12.5 ps, with setup repair aiming 10 ps past zero. Every path that ended
within 30 ps was a port path or a ``scan_en`` path. Clocks are ideal at
placement, and sign-off accepts a port register whose clock arrives up to
30 ps from the mean of the registers, so a port path at +12.5 ps can fail
once the tree is built. Repair after detailed placement now aims 30 ps past
zero. The bank placement runs the same step.

1. Repair
=========

Repair started from 1,538 endpoints under the margin, almost all of them
``scan_en`` to the scan enable pins through its buffer tree. It resized 64
cells, nine of them to a larger size (one scan flop,
``u_fill.g_port[1].data_q[4]``, to SDFHx2) and 55 to a lower threshold
voltage, and added no cell.

.. code-block:: text

   [INFO RSZ-0094] Found 1538 endpoints with setup violations.
      Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   | ...
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -4.627 | ...
       final |       0 |      64 |        0 |      0 |     0 |    +0.0% |   27.795 | ...
   [INFO RSZ-0051] Resized 64 instances: 9 up, 0 up match, 0 down, 55 VT

2. Result
=========

The table below compares the placed partition with the two margins, at SS
with ideal clocks.

========================== ================ ================
Figure                     10 ps margin     30 ps margin
========================== ================ ================
WNS                        +12.5 ps         +27.8 ps
TNS                        0.0 ps           0.0 ps
Endpoints under 30 ps      1,194            3
of which from ``scan_en``  1,184            0
Instances                  23,249           23,249
Cell area                  3,512.3 um2      3,512.3 um2
Utilization                54.1%            54.1%
Floorplan check            PASS             PASS
========================== ================ ================

The three endpoints left under 30 ps are port paths:

.. code-block:: text

   27.8  u_scheduler.dfi_bank[2]$_SDFF_PN0_/QN  ->  dfi_bank[2]
   28.0  bank0_miss_data[143]                   ->  g_stage[0].u_stage.beat_data[143]$_SDFF_PN0_/D
   29.3  u_read.dfi_rddata_en$_SDFF_PN0_/QN     ->  dfi_rddata_en

After repair, 2,093 of 23,247 standard cells (9.0%) are SLVT. The bank
kept +39.6 ps, and repair found nothing to change there.

3. Not checked
==============

The margin stands in for clock skew that is not built yet, so the tree's
own figures will judge it. Hold and routing were not run, and the
``scan_en`` paths are timed only against the functional period of the flow
SDC, which sign-off holds at zero in that mode.
