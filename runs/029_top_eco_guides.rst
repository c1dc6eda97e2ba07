=====================================================================
029 Top: the ECO's incremental route and the guides of routed nets
=====================================================================

The run started from run 028's databases (commit 0aafa0a). No level was
routed again. The question was why the top's timing ECO (``make
TOP_ECO_REPAIR=1 top-eco``, ``eco_top.tcl`` and ``eco.tcl``) converged more
slowly in run 028's later tries and why every try that ran to its end
reported unrouted nets.

1. Guides on every net, first try
=================================

The router rips up a net at a marker only where the net has guides (read
in a public copy of the router's source, ``FlexDRWorker::canRipup``), and ``eco.tcl``
cleared the guides of every routed net before detailed routing. A first
try kept every guide, so that old nets could move at a marker. The router
then laid every net again:

.. code-block:: text

   [INFO DRT-0157] Number of guides:     561594
   [INFO DRT-0184] Done with 229120 vertical wires in 14 frboxes and 190590 horizontal wires in 8 frboxes.
   [INFO DRT-0199]   Number of violations = 40743.
   [INFO DRT-0267] cpu time = 03:31:41, elapsed time = 00:27:34, memory = 22750.54 (MB), peak = 24718.16 (MB)
   Total wire length = 728359 um.

It was stopped after the first iteration and the clearing went back in.
A second try beside it, on the partitions' global-routing views with four
threads, was stopped when free memory fell to 2.2 GB with both routes
running; it left no result.

2. The committed stage, run to its end
======================================

The stage as committed at 0aafa0a (routed partition views, edge keep-out,
the free-span move, guides cleared), with markers written every fifth
iteration, ran on eight threads in 102 minutes. The repair and the
register move repeated run 028's fifth try exactly (536 cells added,
1,707 nets to route, ``data_q[133]`` moved to 185.706, 55.350 um), and so
did the first 18 iterations. The route then went on to no marker:

.. code-block:: text

   iteration    0      1    3    6    9    12   14-16  17   18   19   21   24   28-31  32   33   34
   violations   2,031  764  564  492  361  180  174    600  265  113  53   36   25     24   201  0
   [WARNING ODB-0232] Net _00000_ is not routed.
   [WARNING ODB-0232] message limit (1000) reached. This message will no longer print.
   Error: eco.tcl, 570 ECO: unrouted nets after detailed routing, database in 5_4_eco_unrouted.odb

The database kept for reading holds 43,098 signal nets, of which 1,712 have
wires: the nets that the ECO gave guides. The stage's input,
``5_3_fillcell.odb``, has 42,562 signal nets, every one with wires and
guides. The router therefore wrote back wires only for the nets with
guides, and its wire length while routing (56,289 um in run 028's fifth
try, the same nets) against 728,359 um with every guide shows that it did
not see the old wires while it routed the new ones. The unrouted nets of
runs 027 and 028 have the same cause, and their markers counted only the
new nets against cells, pins and supplies; the route never met the old
wires.

3. Change
=========

The ECO's new cells, legalisation and incremental route moved from
``eco.tcl`` into ``flow/scripts/eco_route.tcl``, which keeps every guide:
the router then lays the whole block again, as the route stage does
(37,679 markers after its first iteration in run 026, clean after eight
iterations in 2 h 2 min on eight threads). The partitions' Vt-only ECO
stage never reaches that file and reads it only where ``ECO_VT_ONLY=0``.
A trial of the split stage in a copy of the work folder (eight threads)
repeated the repair (536 cells, 1,707 nets, the same register move) and
laid the block again; it was stopped for landing in its fifth iteration,
with no database:

.. code-block:: text

   iteration    0       1      2      3
   violations   40,743  9,724  8,186  2,252
   minutes      27.8    22.1   15.2   not read

The route stage of run 026 stood at 37,679, 7,872, 6,476 and 488 after
the same iterations. The ECO stays out of the build until that route ends
clean.

A stage that routed again only the nets named by markers was written and
dropped before it ran on an ECO result: it cleared guides the same way.
Its one trial, on the pre-ECO database, stopped on the pin that has no
access point (DRT-1231 on ``data_q[133]/D``) after 16 min 50 s.

4. Partitions and thread counts
===============================

``eco.tcl`` is an input of the partitions' ECO stage, so each change ran
the bank's and the DRAM partition's ECO, final and view stages again (3 and
4 minutes). Their routed databases and Liberty views came out byte for
byte the same; their GDS differ only in the writer's time stamp, so both
sign-off runs were repeated on them (section 5).

Each partition now carries the thread counts of its recorded stamps
(``bank_FLOW_CORES`` and ``bank_ROUTE_CORES`` 4 and 4, ``dram_*`` 8 and 8),
the top writes the partitions' global-routing views on its own count, and
``TOP_PARTITION_VIEWS=grt`` is the default, with each partition taken
through its global routing first; the top's ECO waits for the partitions'
routed views. The shell commands that ``make -n`` prints for
``bank-views``, ``dram-views`` and ``top-final`` are the same as before
for every stage that existed, so no stamp changed; a build from a clean
clone without settings now repeats the recorded runs.

5. Partition sign-off on the rewritten GDS
==========================================

``signoff run signoff/fac_bank.toml -j 6`` and ``signoff run
signoff/fac_dram.toml -j 6``, side by side (9 min 33 s and 11 min 54 s):

.. code-block:: text

   SIGNOFF PASS fac_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fac_dram: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Run 027's figures stand for both; the runs were not recorded again.
