========================================================================
031 Budgets from run 028's top, a bank on them, and the block clock pins
========================================================================

Beside run 030, on commit a157cbd with the budget scripts of commit
178f049, in a copy of the work folder with a build folder of its own.
Question: do the partitions close on budgets derived from the routed top,
which the budgets check (21 optimistic budgets, run 027) asks for, and
why does the check disagree with the derivation?

1. Two faults of make budgets
=============================

- The snapshot compared the partition views with the top's own copies,
  which are the global-routing views since the top builds on them
  (``TOP_PARTITION_VIEWS=grt``), so it stopped on every routed top. It now
  compares each view's SHA-256 with the one that the top's sign-off report
  records; ``BUDGETS_BREAK=view`` (the bank's fast view copied as its slow
  one) stops it.
- After ``unset_case_analysis`` on ``scan_en``, ``u_bank0/scan_en`` read no
  arrival (-INF) while ``report_checks`` showed a path of 1,775.5 ps to it,
  and the derivation stopped on "2 pins without a path". A full timing
  update (``sta::find_timing -full_update``) gives all four pins their
  arrival (1,775.5, 1,631.0, 3,470.6 and 4,416.1 ps); the check read the
  same two pins as "without a path" and gets the same update.

``make budgets`` then passed in 265 s on two threads. Against the
committed budgets, the bank's eject input minimum went from 40 to -35 ps
and its maximum from 737.5 to 700 ps, the response output maximum from
500 to 465 ps, and the DRAM partition's DFI output minimum from 60 to
55 ps and DFI input maximum from 290 to 285 ps.

2. Why the check and the derivation disagree
============================================

The derivation counts each port from the top's registers' mean, where the
top is meant to deliver a partition's registers (its clock pin plus its
lead). The check counts from the partition's own registers in the flat
run. In the sign-off parasitics of run 028 the partitions' clock pins
arrive early against that aim:

.. code-block:: text

   corner  top mean   u_bank0 pin + lead        u_dram pin + lead
   SS      559.3      210.3..241.5 + 274.7      206.7..237.8 + 286.1
   FF      343.4      123.7..140.5 + 160.8      122.0..138.8 + 169.2

That is 43 to 74 ps early at SS and 35 to 59 ps at FF, early and late
clock arrival. The tree stage retunes the pins on global routes against
the global-routing views, whose leads (283.9 and 302.3 ps) are 9 and 16
ps over the routed views', and the extracted wires move them again. The
DFI output minimum is therefore 55 ps in the derivation and -32.0 ps in
the check: both are right about their own reference.

3. A bank built on these budgets
================================

The bank was built to its views on them (four threads, 70 minutes). Hold
repair after the tree stopped on RSZ-0064 with 680 hold buffers
(-33.4 ps, then -22.2 ps, all at ``eject_data_q``), and the routed bank
kept the misses:

.. code-block:: text

   ECO: before fast setup   89.1 ps ...; hold  -19.8 ps, TNS -1652.7 ps, 144 endpoints
   ECO: Vt     fast setup   89.1 ps ...; hold  -14.1 ps, TNS  -954.5 ps, 136 endpoints

A session of its own at FF on the routed database read -7.1 ps on 82
``eject_data_q`` data pins, with three hold buffers already on the worst
input. The routed bank has 782 cells named ``hold*`` against 216 in
run 026's. The eject input minimum of -35 ps is the earliest eject data
(-11.4 ps at FF from the top's mean, at ``u_bank2/eject_data[142]``) less
the 20 ps margin, rounded down, read on run 028's top before its ECO
balances the clock groups on extracted wires; which eject registers
launch it was not traced. The budgets of this derivation were not
committed, and the bank's sign-off was not run. They are derived
again from the top after its ECO.

4. The block clock pins on extracted wires
==========================================

``eco_top.tcl`` now also moves each hardened block's clock pin to the
registers' mean less the lead of the block's routed view
(``ECO_BLOCK_LEADS``, read from the views' ``.clock`` files when the stage
runs). An early pin gets a BUFx4 ahead of its tap each round until it is
within 12 ps; a late one is reported. An empty or unreadable lead stops
the stage (seen with ``fac_bank  fac_dram  dram_phy 110``). A trial of
the ECO's clock steps on run 028's routed top, without repair or route,
on the ECO's own extraction:

.. code-block:: text

   pin           before     after    (ps from the mean less the lead)
   u_bank0/clk   -81.3      -7.1
   u_bank1/clk   -83.2      -7.9
   u_bank2/clk   -61.5      -11.0
   u_bank3/clk   -81.2      -5.5
   u_dram/clk    -73.7      +2.2
   u_phy/clk     -9.4       -9.4     (within 12 ps, left)
   14 stages

With the present banks, padded for their early clocks, the later capture
leaves 83 hold endpoints at FF (-32.6 ps), nearly all at the banks'
``eject_data`` pins, and 11 at SS (-40.1 ps); setup at SS read -30.1 ps
before repair. With banks built on budgets counted from the top's mean,
as the derivation writes them, that padding sits in the banks. The step
is thus part of the next top build on rebuilt partitions, and was not run
through a route here.
