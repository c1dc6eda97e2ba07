=====================================================================
030 Top: the ECO's full re-lay stalls in the ring-input corner
=====================================================================

The run started from run 028's databases, with the partitions as
re-signed in run 029 (commit a157cbd). It ran the top's timing ECO with
the route that keeps every guide (``make TOP_ECO_REPAIR=1 top-eco``, eight
threads, nothing else heavy beside it) to see whether that route ends
clean. It did not: it was stopped in its twelfth iteration, and it left no
routed database. ``TOP_ECO_REPAIR`` stays 0.

1. Repair and route
===================

The repair repeated runs 028 and 029 exactly: 536 cells added, 1,707 nets
to route, 59 clock stages and 6 clock wire buffers, 174 slew buffers in
192 nets, 296 hold buffers (255 of the 279 hold endpoints at scan inputs),
and the register ``data_q[133]`` of the local FIFO moved after DRT-1231.
The router then laid the whole block again:

.. code-block:: text

   iteration    0       1      2      3      4      5      6      7      8      9      10
   violations   40,743  9,724  8,186  2,252  1,825  1,785  1,762  1,728  1,710  1,660  1,629

Iteration 0 took 28 minutes; the first eleven took 161 minutes, at a peak
of 26.3 GB. The route stage of run 026, on the same block without the
ECO's cells, read 37,679 / 7,872 / 6,476 / 488 over its first four
iterations and was clean after eight. From iteration 4 on, the count fell
by about 2% an iteration, so the run was stopped as not converging.

2. Where the markers are
========================

The marker report of iteration 10 (``5_4_eco_drc.rpt-10.rpt``, read by a
script into 2 um bins) puts 1,625 of the 1,629 markers in one spot of
7 x 14 um at the die's west edge, x 0 to 7 um and y 82 to 96 um: the
pins of ``ring_in_valid`` and ``ring_in_flit[0]`` to ``[63]`` and the
cells behind them. By kind, 649 shorts, 562 end-of-line keep-outs and 155
spacing faults, 786 of them on M3.

Read in the routed database of run 028, that spot holds 574 BUFx2 cells
(the ring inputs' hold chains), 122 AND2x2 and 74 scan flops in 8 x 18 um.
The nets named most often in the markers are those hold chains
(``hold9749`` to ``input260``, ``ring_in_flit[11]`` to ``hold9962``, and
so on) and the west ring registers' data inputs, none of them new.

The ECO's own cells there were read from a trial of the stage in a copy
(the same repair on four threads, stopped before detailed routing, new
cells listed with their places):

.. code-block:: text

   region (um)             new cells   of which
   x 0-20,  y 60-80        125         123 slew buffers (BUFx2) on the
                                       buffered long nets of the channel
   x 0-20,  y 80-100        21         12 clock stages (BUFx4), 7 hold
                                       buffers, 2 clock wire buffers
   x 0-8,   y 80-98         11         9 clock stages (BUFx4) of the west
                                       ring's port groups

So the ECO adds few cells to the spot, but among them the clock stages
that move the west ring registers into the port window, and their
clock nets take the same tracks as the densest hold chains of the top.
The route stage of run 026 ended clean with the same hold chains in place
(where its markers stood in its middle iterations was not recorded); with
the ECO's cells added and every net laid again, this route stalls there.

3. What follows
===============

- The corner is the top's densest: about 290 ring inputs enter over 36 um
  of edge, each with a hold chain of two to four BUFx2, in a 12 um
  channel. The cause is the ring inputs' 0 ps minimum input delay against
  registers clocked about at the mean; the hold chains are what the tree
  stage leaves there (run 021: 897 after the west ring registers were kept
  early, 1,479 before).
- ``eco_route.tcl`` now keeps new cells ``ECO_PIN_KEEPOUT`` (8 um) in
  from every run of signal pins on the edges of ``ECO_PIN_KEEPOUT_EDGES``
  (west and east at the top), and as far beyond its ends. A first try
  with the north edge in failed legalisation on nine cells (DPL-0036: the
  ``test_mode`` port buffer and eight hold buffers), since the north pins
  face the DRAM partition and only channel rows lie under them. A second
  trial of the whole stage in a copy, stopped before detailed routing
  (four threads, with the block-pin step of record 031 in), placed its
  643 new cells with no failure and none in the spot or in the pin
  boxes (west and east, y 84.0 to 135.8 um). The 29 clock stages that had
  stood there moved 0.6 to 7.1 um, to x 8.0 to 9.2 um. Legalisation's
  largest move was 68.3 um, on a cell not traced. The same trial, routed
  in a copy of the results folder on eight threads, was stopped for
  landing in its third iteration: 40,593 and 9,330 markers after
  iterations 0 and 1 (run 030: 40,743 and 9,724), 7,729 at 80% of
  iteration 2. Those iterations did not tell the two apart (run 030
  parted from the route stage only from iteration 3 on), so whether the
  full route now converges is open.
- The run's other outcome is the block-pin figures of record 031: the
  partitions' clock pins come 61 to 83 ps early against the top's mean
  less their leads on the ECO's own extraction, which the ECO now mends
  (``eco_top.tcl``).

The top's sign-off figures remain those of run 028.
