======================================================================
032 Every level from an empty build folder; the top's ECO stalls again
======================================================================

The build folder was empty at the start, so every level was built again
from the committed files at f2bb0cd, with one change to the top's route
stage (commit 30775cb, section 2). Threads: the bank four, the DRAM
partition eight, the top four up to placement and twelve from the clock
tree on. The top's early stages ran beside the partitions' routes, so the
machine was over its 15 cores (load up to 23) for about 40 minutes.
Questions: do the levels rebuild to the recorded figures, and does the
top's timing ECO route clean with the pin keep-out of commit 9c42fc2?

1. Partitions
=============

============ ====================== =========================================
Level        Synthesis to views     Whole sign-off (two threads)
============ ====================== =========================================
fac_bank     72 min (route 61 min)  SIGNOFF PASS, 28 passed, 40 min
fac_dram     59 min (route 44 min)  SIGNOFF PASS, 28 passed, 42 min
============ ====================== =========================================

Every figure that the sign-off runs write to ``runs/signoff.csv`` came
out as run 027's, to the last digit (bank setup +13.6 ps, hold +5.8 ps;
DRAM partition +9.0 ps and +3.1 ps), so the file did not change. The
views' leads also repeat: 274.7, 201.9 and 160.8 ps (bank) and 286.1,
211.7 and 169.2 ps (DRAM partition) at SS, TT and FF.

2. The top up to the ECO
========================

Synthesis to global routing repeated run 025: 818,063 um of wire, no
overflow, -366.1 ps and -24.8 ps before repair, -7.6 ps and +3.3 ps
after it. The global-routing stage took 74 min, most of it in hold repair
at one thread.

With ``TOP_ECO_REPAIR=1`` the route stage now stops after its first
optimisation iteration, since the ECO's route lays the whole block again
and the stage's wires serve only the ECO's extraction. Its two iterations
read 37,679 and 7,872 markers, as run 026's did, in 51 min on twelve
threads. The ECO's extraction of that unfinished route read the block
pins within 2 ps of the trial on run 028's clean route (run 031):

.. code-block:: text

   ECO: before slow setup  -93.8 ps, TNS  -2751.1 ps,   93 endpoints; hold    4.2 ps ...
   ECO: before fast setup  198.1 ps ...; hold   -6.5 ps, TNS    -60.7 ps,   22 endpoints
   ECO: block pin u_bank0/clk -80.8 ps from the mean less its lead 274.7 ps
   ECO: block pin u_bank2/clk -59.6 ps from the mean less its lead 274.7 ps
   ECO: block pin u_dram/clk -73.2 ps from the mean less its lead 286.1 ps

3. The ECO
==========

The repair gave 58 clock stages and 6 clock wire buffers in three rounds
(11 groups held short for hold), 14 stages at the block clock pins, which
then lay within 9.1 ps of the mean less their leads, a buffer at the
``test_mode`` pin, 172 slew buffers in 192 nets, 12 resized cells and 369
hold buffers; on its own estimates setup +10.2 ps and hold +6.0 ps. In
all, 620 cells and 1,852 nets to route. The route then ran as follows
(twelve threads, peak 29.1 GB):

.. code-block:: text

   iteration   0       1      2      3      4      5      6      7
   markers     15,601  8,502  8,273  2,014  1,502  1,329  1,270  1,229
   minutes     14.3    14.3   12.0   14.3   7.2    6.7    6.8    7.3

From iteration 4 the count fell by 3 to 12% an iteration, as in run 030,
and the stage was stopped in iteration 8. It left no database.

4. Where and why
================

The marker report of iteration 5 puts 1,313 of its 1,329 markers in
x 0 to 10 um, y 80 to 100 um, the ring input corner of run 030. The
route stage's report of its iteration 1 has 279 of its 7,872 markers
there, so the corner was routable before the ECO. Of the 2,619 net
references in the corner's markers, 2,558 are to nets that existed
before the ECO.

Read in the pre-ECO database, x 0 to 12 um, y 78 to 102 um holds 480 hold
buffers, 268 buffers of the placement repair, 124 port buffers, 148 scan
registers and 134 AND2 cells. A run of the stage to legalisation only
(``ECO_STOP_AFTER_PLACE=1``, three threads, 7 min, the same 620 cells)
placed 29 new cells there: 13 clock stages, 4 clock wire buffers, 6 hold
buffers, 5 slew buffers and one port buffer. The 13 clock stages stand at
x 8.05 to 9.13 um, on the keep-out's inner edge, in chains of two or
three in front of six port groups of 22 to 24 registers (five groups of
``u_ring_west`` and one of the eject buffer 2's data registers). Each
group's driver is a BUFx8 of the tree at x 4.0 to 8.4 um in the corner
that drives that group alone. The stages took each group's pins off its
driver's net, so 144 register clock pins in the densest place lost their
wires, with 36 nets of the corner in all.

So the keep-out keeps new cells off the pins, but the port groups' stages
still rewire the corner. ``eco_top.tcl`` now puts a group's stage in
front of its driver's input, at the driver, where the driver is a buffer
or an inverter that drives the group alone, so that the group's net keeps
its pins and wires (section 5).

5. The stage in front of the driver, to legalisation
====================================================

The same run to legalisation with this change (commit 2ddad06) put all
60 clock stages of three rounds in front of their groups' drivers (12
groups held short for hold, against 11), and the repair then needed 299
hold buffers (369 before) for setup +17.1 ps and hold +6.0 ps on its
estimates. Read against the pre-ECO database, the nets with a pin in
x 0 to 12 um, y 78 to 102 um:

.. code-block:: text

   new cells there            15 clock stages, 4 clock wire buffers,
                              6 hold, 5 slew and 1 port buffer
   new nets there             36
   old nets whose pins change 43, the largest with 11 pins; no group's
                              clock net among them

The six port groups' nets, with their 144 register clock pins, now keep
their wires. Whether the route then ends clean is section 6.

6. The route with the stage in front of the driver
==================================================

``make TOP_ECO_REPAIR=1 top-eco`` on twelve threads, from the same route
stage (552 cells added, 1,706 nets to route):

.. code-block:: text

   iteration        0       1      2      3      4
   this route       16,030  8,629  8,254  2,065  1,468
   section 3        15,601  8,502  8,273  2,014  1,502

It was stopped in iteration 5 to land this session's work, before any
marker report was written, so where its markers lie was not read. Its
counts follow section 3's within 3%, so keeping the group nets' wires has
not, by iteration 4, changed the course of the route; whether it stalls
in the same corner is open. What else the ECO changes in the corner (43
old nets, 36 new ones, 31 new cells at the keep-out's edge) and the
corner's own density (480 hold buffers for the ring inputs) are the next
causes to read.

The partitions' ``Cells`` and ``Util`` columns in the run table repeat
run 027's, since their sign-off cell areas (2,526.9 and 3,720.7 um2) and
every other recorded figure are the same; the physical check was not run
again.
