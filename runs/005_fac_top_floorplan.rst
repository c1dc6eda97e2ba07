=================================================
005 fac_top: floorplan for the placed partitions
=================================================

The first top run used an outline of 404 x 208.17 um, laid out for 124 um
banks, and reached global placement only. It reported -110.4 ps at SS on
``u_ring_stop.stop_flit[165]``, its detailed placement failed on the ring
register fences, and the gate found six unconstrained endpoints. This run
lays the top out again for the placed partitions (bank 108 x 97.992 um, DRAM
partition 127.008 x 96.960 um) and clears the other two faults.

1. Outline
==========

The outline keeps the plan's arrangement. The banks stand in the corners,
mirrored so that their ring ports face the spine, the DRAM partition stands
in the middle of the north row, and the PHY abuts the south edge below the
ring-stop region. Every gap between partitions is just under 12 um, so the
width follows from the partitions.

.. code-block:: text

   11.988 + 108 + 11.964 + 127.008 + 11.958 + 108 + 11.988 = 390.906 um (7239 sites)
   97.992 + 11.976 + 97.992 = 207.960 um, rounded up to 771 rows = 208.170 um
   390.906 / 208.170 = 1.88

The placed positions are given in the table below. Bank x values lie on the
site grid, and both rows of banks start on a multiple of the M4 pitch. The
DRAM partition's x is a multiple of the M5 pitch and the PHY's a multiple of
the M7 pitch.

=========== ============ ============== ============== ===========
Instance    Orientation  x (um)         y (um)         Edge pins
=========== ============ ============== ============== ===========
``u_bank2`` MX           11.988         0.000          east, M4
``u_bank0`` R0           11.988         109.968        east, M4
``u_bank1`` MY           270.918        109.968        west, M4
``u_bank3`` R180         270.918        0.000          west, M4
``u_dram``  R0           131.952        109.968        M4 and M5
``u_phy``   R0           145.472        0.000          north, M7
=========== ============ ============== ============== ===========

The PHY's DFI pins span 164.928 to 200.928 um and the DRAM partition's
169.536 to 196.224 um, so the partition's pins lie within the PHY's span.
The PHY's centre is 19 nm east of the die's.

The regions that hold the top's own cells are listed below with the
utilization of their rows after global placement. Row area excludes the
1 um row halo around every block and the PHY's 10 um halo.

=============== ======================= ========== ========== ===========
Region          Extent (um)             Area (um2) Rows (um2) Utilization
=============== ======================= ========== ========== ===========
west edge       x 0 to 11.988           2,496      2,289      25.2%
east edge       x 378.918 to 390.906    2,496      2,289      24.9%
spine           y 97.992 to 109.968     4,394      3,753      47.0%
west channel    x 119.988 to 131.952    1,175      976        22.0%
east channel    x 258.960 to 270.918    1,174      970        21.7%
ring stop       x 119.988 to 270.918,   14,790     8,553      70.1%
                y 0 to 97.992
=============== ======================= ========== ========== ===========

The ring-stop region includes the PHY and its halo (6,000 um2), so its rows
hold 8,553 um2. The top's 9,367 um2 of cells would fill every top row to
45%, but the ring stop pulls three quarters of them into the south centre.

2. Ports
========

The earlier run lost its pin placement. ORFS drops FOOTPRINT_TCL in the
place stage, so ``3_2_place_iop`` placed every port again, ring ports
included, on the north and south edges:

.. code-block:: text

   place_pin -pin_name ring_in_flit[0] -layer M5 -location {207.468 208.128} -force_to_die_boundary
   place_pin -pin_name ring_out_flit[0] -layer M5 -location {217.836 208.128} -force_to_die_boundary

Its -110.4 ps was therefore measured with both ring ports in the north
centre, where the ring stop could gather round them. Pin placement now runs
with KEEP_VARS=1, as in the partitions, and only copies the floorplan's
database. With the ring ports on the west and east edges, global placement
gives -425.3 ps. Run 006 covers that timing.

3. Fences
=========

The west ring fence ended at x 5.077 um, 1 nm past the 94th site, so the
legaliser counted the partial site as inside and placed 16 flops 53 nm past
the fence in the full-width spine rows. The fences now snap to the site and
row grid. The legaliser then placed every register, but the check still
failed on the fence's top row:

.. code-block:: text

   [WARNING DPL-0008] Region placement check failed (4).
    u_ring_east.ring_out_flit\[281\]$_SDFF_PN0_
    ...
   u_ring_east.ring_out_flit\[281\]$_SDFF_PN0_ SDFHx1_ASAP7_75t_L 381456 122040 382806 122310 group=east_ring

All four lie inside the fence (y 85.860 to 122.310 um). The detailed
placer's grid starts at y 0.27 um, because the lowest row is removed for
the grid's vias, and its region check is one row low. The fences bound
global placement only and are removed before legalisation
(``fence_release.tcl``), which moves the ring registers by a few sites.
Detailed placement then reports no violation.

4. Unconstrained endpoints
==========================

The gate listed the four banks' and the DRAM partition's ``rst_n`` and
``u_phy/dfi_address[9]``. The SDC already bounds the ``rst_n`` pins with
set_max_delay -ignore_clock_latency, and a report to each pin met with
771 ps of slack, but OpenSTA's check_setup counts any setup check whose data
arrival is unclocked as unconstrained, whatever exception bounds it. The
views' arc on ``rst_n`` is the recovery check of the partition's reset
synchroniser, written by write_timing_model as setup_rising. The top's view
script now writes it back as recovery_rising, the arc that the top's own
synchronisers have, so the abstract carries the arc and the SDC is
unchanged for ``rst_n``. The hand-off Liberty of each partition needs the
same arc, or sign-off's constrained check will list these pins too.

``dfi_address[9]`` is driven inside the DRAM partition by a tie cell,
because every command address has a zero top bit, so the partition's view
has no arc from that pin. Both top SDCs now state the constant with
set_case_analysis and its reason. The gate then passes.

.. code-block:: text

   Warning: There are 6 unconstrained endpoints.      (before)
   GATE PASS constraints, endpoints, macros and supplies   (after)

5. Result
=========

The table below compares the two floorplans after global placement, at SS
with ideal clocks.

======================== ====================== ======================
Figure                   Before                 After
======================== ====================== ======================
Die                      404.000 x 208.170 um   390.906 x 208.170 um
Ring ports               north centre (moved)   west and east edges
Worst slack              -110.4 ps              -425.3 ps
TNS                      -318.7 ns              -4,105.0 ns
Ring-stop rows           79% (120 x 48 um)      70.1% (8,553 um2)
Gate                     6 unconstrained        PASS
Detailed placement       DPL-0008 (30 cells)    legal
Track check (D11)        not run                PASS, 2,376 pins
Bump check               not run                PASS, 66 bumps
======================== ====================== ======================

6. Bumps
========

Both rails keep their 50 um grids (VDD at x = 15 + 50i, y = 12 + 50j and
VSS 25 um further in both directions), which fit the narrower die without
change. VDD bumps at (165, 12) and (215, 12) and the VSS bump at (190, 37)
stand over the PHY's core part (145.472 to 220.472 um). The DLL quarter
now spans 220.472 to 245.472 um, so the two VDDDLL bumps move to x 233 um,
and the VSS site at (240, 37), which falls in the cut-out, moves beside the
PHY to (250, 37). The floorplan check passes on tracks, bumps and the DLL
supply, and fails as before with ``TOP_CHECK_BREAK=track``.

7. Not checked
==============

The signoff early run passed on the synthesized netlist. Clock tree,
routing, IR and the ring-stop density after repair are not covered here.
