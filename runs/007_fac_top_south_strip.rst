==========================================
007 fac_top: south strip for the ring stop
==========================================

On the floorplan of run 005 the ring-stop region's rows were 70.7% full
after placement, against an aim of 65% in every region. The top's own cells
would fill every top row to about 50%, but the ring stop draws three
quarters of them into the south centre, beside and above the PHY halo, and
the rest spill into the channels and edge channels far from the decision
logic.

1. Change
=========

The ring-stop region lies between the south banks, from the die edge to the
spine, so it can only grow in height. The south banks now stand 6 um above
the die edge, and the north row and the spine move up with them. The strip
under each south bank is a channel of 6 um, within the 12 um rule. The ring
pins and the ring fences follow the spine, whose centre is now given once
in the floorplan settings (``TOP_SPINE_Y``).

.. code-block:: text

   6.000 + 97.992 + 11.976 + 97.992 = 213.960 um, rounded up to 793 rows = 214.110 um
   390.906 / 214.110 = 1.83
   ring-stop rows 8,553 + 151 x 6 = 9,455 um2 (rows after halos)

Both bank rows still start on a multiple of the M4 pitch (6.000 and
115.968 um), and the track check passes on all 2,376 bank pins. The bump
table and the PHY are unchanged, since the PHY still abuts the south edge,
and the bump check passes.

2. Result
=========

The table below compares the two floorplans at SS with ideal clocks. The
run of 005 is on the left.

=========================== ====================== ======================
Figure                      Run 005/006            This run
=========================== ====================== ======================
Die                         390.906 x 208.170 um   390.906 x 214.110 um
Ring-stop rows, global pl.  70.1%                  63.7%
Worst slack, global pl.     -425.3 ps              -310.5 ps
TNS, global pl.             -4,105.0 ns            -1,242.7 ns
Worst slack, design repair  -398.5 ps              -255.9 ps
Failing endpoints           24,958                 19,745
Worst slack, placed         -164.8 ps              -89.8 ps
TNS, placed                 -1,790.2 ns            -365.4 ns
Ring-stop rows, placed      70.7%                  64.0%
Gate                        PASS                   PASS
=========================== ====================== ======================

The placed worst path is the flow's ``scan_en`` to ``u_bank3/scan_en``,
which meets the bank view's 331.3 ps setup 89.8 ps late. With ``scan_en``
held low, as sign-off's functional mode holds it, the worst slack is
-64.0 ps on ``u_ring_stop.stop_flit[161]`` and the TNS -14.3 ns, so the
ring stop's merge into ``stop_flit`` is now the functional limit next to the
eject bus of run 006.

.. code-block:: text

   wns -89.8 ps
   tns -365365.6 ps
   FUNC wns -63.95 tns -14313.2     (scan_en held low)
   u_ring_stop.stop_flit[161]$_SDFF_PN0_/D   887.2  951.2  -64.0 (VIOLATED)

The utilization of each region of this run, placed, is given below.

============== =========================== ========== ========== ===========
Region         Extent (um)                 Area (um2) Rows (um2) Utilization
============== =========================== ========== ========== ===========
ring stop      x 119.988 to 270.918,       15,696     9,455      64.0%
               y 0 to 103.992
spine          y 103.992 to 115.968        4,394      3,745      43.8%
west edge      x 0 to 11.988               2,567      2,359      23.4%
east edge      x 378.918 to 390.906        2,567      2,359      23.1%
west channel   x 119.988 to 131.952        1,174      975        18.8%
east channel   x 258.960 to 270.918        1,174      970        19.4%
south strips   y 0 to 6, under each bank   2 x 648    2 x 496    31.0%, 33.0%
All top rows                               \-         20,855     45.4%
============== =========================== ========== ========== ===========

The placed top holds 48,249 instances of its own (6,543 of them taps and end
caps) with 9,474 um2 of cells, 5.9% of them SLVT. The die is 83,697 um2.

3. Not checked
==============

The first placement of this floorplan reached the end of repair and then
stopped with signal 11 in OpenSTA (``PathExpanded::expand``) while the shared
placement report read the startpoint of the worst path, which ended on
``u_bank3/scan_en``. The top's repair hook now writes the slack figures
without reading any path, and the placement was run again from the resized
database. The eject-bus path of run 006 is unchanged in kind, so the placed
slack still misses -47 ps. Clocks are ideal, and hold, the shift mode,
routing and IR were not run on this floorplan.
