===========================================
013 fac_top: where the overflow came from
===========================================

The top's trial of run 010 was taken up again on the placed partitions'
views, to read the congestion report that its global routing had left and
to judge a fix at placement and global routing. Nothing of this run is a
routed figure.

1. Diagnosis
============

The report of run 010's global routing (``congestion-25.rpt``, after 25
extra iterations) held 20,000 overflowed gcells, the report's limit, on
6,220 nets. 19,099 of them had a capacity of zero, and in bins of 20 um
they lay over the four banks (200 to 400 a bin), not in the channels:

.. code-block:: text

   violation type: Horizontal congestion
           srcs: net:_00987_ net:_00990_ net:net12695
           comment: capacity:0 usage:3 overflow:3
           bbox = (271.3200, 99.7500) - (271.8900, 100.3200) on Layer -

A partition's abstract blocks M1 to M6 over its whole outline, and the top
routes on M2 to M7, so over a bank the top has no horizontal layer at all.
The placer had spread the top's logic down both edge channels and along
the strip under the south banks (picture of run 010). A session that kept
only the nets with pins on both sides of bank2 found 214 nets from the
west edge channel to the west channel, all of which must cross bank2 or go
round it through the spine.

2. Fix
======

Outside the ring fences the edge channels lose their rows, as do the strips
under the south banks (``flow/fac_top/tapcell.tcl``), in the same way as
the PHY's halo. A first version used placement blockages, and the global
placer diverged (GPL-0305): it counted every blockage into the free area of
each ring fence and gave the fences a target density of -0.02.

.. code-block:: text

   [INFO FLW-0955] west edge channel, south: 340 rows cut
   [INFO FLW-0955] west edge channel, north: 319 rows cut
   [INFO FLW-0955] under u_bank2: 23 rows cut

The trial placement keeps those strips empty: the top's cells stand in the
spine, the west and east channels and the ring-stop region, and only the
ring registers in the edge channels. Setup at placement is +85.7 ps.

Global routing of that placement, without a clock tree, still overflowed:
after 10 extra iterations 13,652 gcells held 16,778 tracks too many, on
3,340 nets, and the run was stopped at iteration 12. Most of it has moved
to three places:

- the north edge over the DRAM partition (x 140 to 260 um, y 160 to
  214 um), where the north ports (clocks, configuration ring, scan, test)
  stand over the partition in a strip of 1.2 um and can leave it only along
  that strip; the nets with most overflowed gcells were ``scan_in[23]``
  (173), ``cfg_clk`` (106), ``cfg_in_data[8]`` (102) and ``clk`` (96);
- the spine beside the banks (y 80 to 130 um), where the ring, the banks'
  ring-side ports and the cells placed in the spine meet at the west and
  east channels, and spill over the banks;
- over bank2 between y 40 and 80 um.

In a test block of one bank abstract, global routing took a north-south net
across the bank on M7 without overflow, so the top's M7 itself is open over
a partition; east-west nets can only go round.

The next fixes are the north ports in windows over the west and east
channels instead of over the DRAM partition, and a count of the wires that
the spine and the channel corners must carry against their tracks, before
the top is placed again.

3. Clock tree on placed views
=============================

The placed views give each partition's clock pin the capacitance of its
whole clock network (349 fF for the bank, 865 fF for the DRAM partition,
against 2.3 fF in the bank's routed view), so the taps to the partitions
read 8 to 12 ns in a trial. Clock figures at the top therefore wait for the
routed views; for this trial the clock pin capacitance of both placed views
was set to the routed bank's 2.3 fF by hand.

A tree of their own for the six block clock pins, built by a second call of
the tree builder after the register tree, stopped with CTS-0065
("Normalized values in the LUT should be in the range [1, 1023]"). In a
session of its own the same call built the block tree (three buffers), and
a second call there, for the register tree, stopped the same way: the tree
builder serves one call a session. The blocks stay on their taps until the
block tree has a session of its own.

With the blocks on taps, the trial's register tree reached a mean of
595.7 ps at SS after the leaf balance (2,093 buffers; registers from 435.7
to 637.0 ps before it, 590.0 to 637.0 after). The taps alone left the
partitions' pins 13 to 82 ps before their targets, and a delay chain of
BUFx4 buffers in front of each early tap (``flow/scripts/macro_clock.tcl``)
brought four of the six pins within 10 ps:

============ ============== ============== ==============
Pin          Target lead    Taps alone     With chains
============ ============== ============== ==============
``u_phy``    110 ps         81.0 ps        105.5 ps
``u_dram``   351.4 ps       401.8 ps       360.2 ps
``u_bank0``  307.7 ps       390.2 ps       355.1 ps
``u_bank1``  307.7 ps       321.0 ps       303.0 ps
``u_bank2``  307.7 ps       331.1 ps       312.6 ps
``u_bank3``  307.7 ps       265.2 ps       206.3 ps
============ ============== ============== ==============

``u_bank3`` got no chain, since it was late, and still lost 59 ps as the
taps around it changed; that is not understood yet. Hold repair after the
tree then stopped at the resizer's buffer limit (RSZ-0060, 9,630 buffers,
3,309 endpoints at first, worst -280.6 ps on
``u_ring_stop.g_eject[0].u_eject.credit_pulse_q``): the placed views time
their outputs from an ideal clock, so the top's hold on paths from the
partitions means nothing until the routed views are in.

The trial's placement is ``runs/fac_top_placed_013.png``.

4. Eject buffer depth
=====================

The top's own logic (39,340 cells after synthesis) is far above the locked
ceiling of 26,000, and the eject buffers hold 9,216 of its flip-flops. The
bench's workload run was repeated on copies of the RTL with a smaller
``EJECT_DEPTH``: with 4 it read 998 accumulates per 1,000 cycles (limit
1,000) and failed; with 6 it read 1,000, 502 for one bank and a
pass-through of 3 cycles, which would save 2,304 flip-flops. The RTL was
not changed in this run.
