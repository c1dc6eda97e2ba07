====================================
002 fac_bank: outline for 53% placed
====================================

The first bank placement used the planned 124 x 97.992 um outline and came
out at 46.2% utilization, well under the 53% target, with +0.5 ps of setup
slack at SS. The outline is now set from the area measured after placement.

1. Outline
==========

The height stays at 97.992 um, because it keeps the east-edge pins of all
four bank copies on the top's M4 tracks and the 84 um data SRAMs stand flush
with the north edge. Only the width moves. The core area follows from the
placed cells and the three SRAMs.

.. code-block:: text

   (2,409.9 + 3,170.1) um2 / 0.53 = 10,528 um2 of core
   10,528 um2 / 97.47 um of rows  = 108.0 um

A width of 108.0 um is a multiple of both the 0.054 um site and the 0.048 um
M4 pitch, and gives 5,580.0 / 10,526.8 = 53.0%. The SRAM column ends at
70.1 um, so 37.9 um of full-height rows remain east of the tag SRAM and 14 um
of rows below the data SRAMs. The pins keep their spans on the east edge,
and taps stay at 25 um.

.. code-block:: text

   [INFO TAP-0004] Inserted 1536 endcaps.
   [INFO TAP-0005] Inserted 364 tapcells.
   FLOORPLAN die 108.000 x 97.992 um, core 10526.8 um2, cells 2409.9 um2, macros 3170.1 um2
   FLOORPLAN utilization 53.0% against 53%, outline for 53%: 10528 um2 of core
   CHECK PASS floorplan and scan targets

The floorplan check now fails an outline more than 2 points under its
target, where it allowed 12 before. It was seen to fail with the target
raised to 56%.

2. Timing
=========

The same run took the scan-out buffer and the setup repair after detailed
placement that were added for the DRAM partition. Repair found no endpoint
within its 10 ps margin, so it changed nothing in the bank. The worst path
is now the ``miss_valid`` output register at +39.6 ps, clock to pin in 132.4
ps.

3. Result
=========

The table below compares the placed bank before and after, at SS with ideal
clocks.

==================== ==================== ====================
Figure               Before               After
==================== ==================== ====================
Outline              124 x 97.992 um      108 x 97.992 um
Core area            12,084.7 um2         10,526.8 um2
Cell area            2,419.0 um2          2,409.9 um2
Utilization          46.2%                53.0%
WNS                  +0.5 ps              +39.6 ps
TNS                  0.0 ps               0.0 ps
Worst endpoint       ``miss_data[139]``   ``miss_valid``
Floorplan check      PASS                 PASS
Gate                 PASS                 PASS
==================== ==================== ====================

The cell area and utilization before were read on the global placement
database, the other figures on the placed one.

4. Not checked
==============

Clocks are ideal, and hold, the tree and routing were not run, so whether
53% routes on M2 to M6 is still open. The gain in slack was not split
between the narrower outline and the scan-out buffer, which ran together.
The top still reserves a 124 um slot for each bank, so its channels must be
laid out again for the 108 um outline.
