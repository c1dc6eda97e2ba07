=====================================================================
027 DRAM partition routed clean; top ECO with PHY supply landings
=====================================================================

The run started from run 026's databases. The DRAM partition was routed
again from its global-routing database with a hook before detailed routing
(``flow/scripts/route_prepare.tcl``). The top, on the same partition views
as run 026, got an ECO stage on its routed database (``make top-eco``,
``flow/fac_top/phy_supply.tcl``, and ``eco_top.tcl`` with
``TOP_ECO_REPAIR=1``). The bank's ECO stage
ran again because ``eco.tcl`` gained the hooks that the top uses. The flat
timing run and the hand-off check were corrected on run 026's results first
(section 4).

1. fac_bank
===========

The ECO stage found nothing to fix (``ECO: nothing to fix, database
unchanged``), and final, views and sign-off repeated run 026 to the figure:
SIGNOFF PASS with 29 checks passed, setup +13.6 ps at SS, hold +5.8 ps at
FF, IR 0.543%.

2. fac_dram
===========

Run 026's faults had four causes, read from its databases and reports:

- ``place4523`` (BUFx24) drove 100 SE pins over 27 x 8 um. On global routes
  the net read 314 ps, just under the 320 ps limit, so the repair at global
  routing left it, and routed it read 394 to 422 ps. Four further nets,
  each a weak driver on a long wire, read 290 to 319 ps on global routes and
  325 to 385 ps routed.
- The 32 clock gates of the ingress queue and their root buffers stand
  within about 4 x 3 um around (93, 28) um, and every one of their nets
  carried the double-spacing rule of the tree, which left the V3 and M4
  cut-spacing faults.
- The grid's M2-to-M5 via stacks leave 0.09 um M3 pads at each M5 strap,
  with their top edge at y 27.827 um, under SE pins that start right there.
- The inverter ``_21158_`` abuts ``data_low_q[47]``, and its output wire
  ended inside the register's end-of-line keep-out.

The hook works on the global-routing database in memory, so
``5_1_grt.odb`` and the views written from it are unchanged (its sha256
was compared before and after). It repairs every other net to 20% under
the slew limit, splits each scan-enable net above 65% of the limit into
groups of at most 24 pins by location, each with a BUFx6f at the group's
centre (40 buffers on 10 nets), drops the double-spacing rule from the 64
entry clock nets of the queue, and moves ``data_low_q[47]`` two sites east.
``insert_buffer`` stopped with a floating-point exception there
(``Opendp::pointOffMacro``), so the split makes its buffers by database
edits. The VSS pad spots cleared without a move of their own.

.. code-block:: text

   iteration   0       1      2     3     4    5    6     time
   run 026     10,644  1,576  1,034 72    14   11   11    1 h 47 min
   run 027     10,058  1,287  920   40    5    5    0     37 min

Routing came clean only at the last of its six allowed iterations. The ECO
stage then read ``before slow setup 17.8 ps, hold 0.1 ps; fast setup 89.4,
hold 3.1; slew 0, capacitance 0`` and made no change.

============================= =============================== ===============================
Figure                        Run 026                         Run 027
============================= =============================== ===============================
Setup, SS                     +5.8 ps                         +9.0 ps
Hold, FF                      +2.1 ps                         +3.1 ps
Slew at SS                    71 pins, 0.394 ns               none over, 0.302 ns worst
Routing                       8 markers                       clean
DRC (judged rules), LVS       clean, clean                    clean, clean
Static IR drop                0.309%                          0.309% VSS, 0.292% VDD
Utilisation, routed           56.1%                           56.2% (23,423 cells)
Verdict                       FAIL (routing, electrical)      SIGNOFF PASS, 28 checks
============================= =============================== ===============================

The routed utilisation is still outside the physical check's band of 54%
plus or minus two points.

3. fac_top
==========

The top's routing is run 026's. Two things were tried on it.

**Timing ECO.** ``make TOP_ECO_REPAIR=1 top-eco`` extracted the routed
top, measured every register group of ``clk`` at SS and put BUFx4 stages in
front of each group more than 12 ps before the mean (597.5 ps with the 5%
derate), at the centre of its registers. The mean was held fixed: a first
try that took the mean again at each round drew 105 to 132 groups in at
every round, since each delay moved the target. It then gave five drivers
of slow clock pins a larger size, put a BUFx12f at the ``test_mode`` pin
and ran eco.tcl's repair with new cells:

.. code-block:: text

   ECO: clock round 1, 105 groups delayed to 597.5 ps at SS
   ECO: clock round 2, 34 groups delayed to 597.5 ps at SS
   ECO: clock round 3, 14 groups delayed to 597.5 ps at SS
   ECO: clock added 153 stages, resized 5 drivers; registers 580.8 to 687.8 ps at SS, mean 604.2 ps
   [INFO RSZ-0038] Inserted 174 buffers in 192 nets.
   [INFO RSZ-0032] Inserted 473 hold buffers.
   ECO: 801 cells added, 2228 nets to route

On its own estimates setup went from -58.2 to +10.4 ps against the 10 ps
margin and hold from -13.6 to +6.0 ps. Pin access stopped once with
DRT-1231 on ``u_local_fifo.g_entry[1].data_q[133]/D``, whose net was then
destroyed and routed again. The incremental detailed route did not
converge:

.. code-block:: text

   iteration   0      4     9     12    17    18    21    27    39
   violations  2,216  479   382   179   131   717   42    17    14
   1 h 45 min on eight threads; 14 left on M3 (8 shorts, 6 spacing), then
   ECO: unrouted nets after detailed routing

No database was written. The stage stays available under
``TOP_ECO_REPAIR=1`` and is not part of the build. The registers' spread
(580.8 to 687.8 ps) also shows late groups that no delay can fix, so the
balancing belongs in the tree stage with wires like the routed ones.

**PHY supply landings.** The IR check draws the PHY's 45 mW from the
centre of its M8 stripes (x = 182.97 um), and in run 026 the current ran
along those 1.6 um stripes to M9 straps 1.2 to 7 um away that had no bump
above them:

.. code-block:: text

   M8,175.6270,13.0630,M8,182.9720,12.4360,1.005e-02
   M8,165.6270,13.0630,M8,174.2590,13.0630,1.145e-02
   drop/VSS  7.011 % (at most 2.4), 49.1 mV at u_phy (182.972, 22.356)

The default top ECO stage now lays an M9 landing per rail over that centre
with a via stack (196 cuts) on every stripe of its net that it crosses:
``VSS`` from y 26 to 43 um under the pad of the bump at (190, 37), ``VDD``
from y 0 to 16 um under a bump of the PHY's own at (183, 8). The grid's
``VDD`` strap at x = 185 um is cut back beside both landings to keep the
1 um spacing of wide M9. The stage took 16 s, and the final stage 131 s.
A first reading, ``signoff --only ir`` on run 026's database with the
landings, gave the figures of the whole run below.

============================= =============================== ===============================
Figure                        Run 026                         Run 027
============================= =============================== ===============================
Static IR drop, VDD           6.68% at the PHY                1.87%, at wire11362 (10.3, 69.4)
Static IR drop, VSS           7.01% at the PHY                2.29%, at the same buffer
VDDDLL drop                   0.10%                           0.10%
Flat IR sum per rail          7.55%                           2.83%
Setup, SS                     -83.9 ps, 87 endpoints          unchanged
Hold, FF                      -8.6 ps, 16 endpoints           unchanged
Slew at SS                    523 pins, 0.740 ns              unchanged
Port skew, SS                 82.0 ps                         unchanged
DRC, LVS, routing             clean                           clean
Verdict                       FAIL (with levels)              SIGNOFF OPEN (slack, clocks,
                                                              electrical)
============================= =============================== ===============================

The whole sign-off (``--record``) took about 40 minutes on 12 cores, DRC
1,970 s of it. ``VSS`` has 0.11 points left against its share. The worst
drop now lies in the west edge channel, where the ring registers and the
wire buffers of the repair stand.

4. Own checks on run 026's results
==================================

Flat timing read func hold -27.5 ps at SS on the path from ``scan_in[22]``
into ``g_eject[2].u_eject.g_entry[4].data_q[261]``, where the top's own
sign-off reads +2.1 ps on the same path. Data path, capture clock,
uncertainty and library hold agree to the picosecond. Only the input delay's
reference pin differs, because ``at_mean_arrival`` in the flat design
averages over every register, the partitions', SRAMs' and PHY's as well:

============================== ========== ================
Registers                      Count      Mean, SS
============================== ========== ================
top                            15,541     559.3 ps
``u_bank0`` to ``u_bank3``     3,802 each 502.6 to 521.3 ps
``u_dram``                     5,778      511.1 ps
all                            36,542     530.2 ps
============================== ========== ================

.. code-block:: text

   before:   491.4 ^ u_bank2/u_ingress.g_entry[0].low_entry[87]$_DFF_P_/CLK  input external delay  -> -27.5
   sign-off: 521.0 ^ u_ring_stop.g_eject[0].u_eject.g_entry[2].data_q[259]$_DFF_P_/CLK              -> +2.1

The flat run now reads the top's SDC with the blocks' registers left out of
the mean and fails on a reference inside a block. Shift mode timed almost
nothing behind a clock gate: the platform's ICG cells carry ``when :
"(ENA) + (!ENA * SE)"`` on a falling CLK to GCLK arc, and with SE held at 1
OpenSTA disables the unconditional arc, the only one with a rising edge.
The sessions now read copies without that condition
(``scripts/flat_timing/icg_liberty.py``), and an endpoint with a check but no
path fails the run (64,508 of them with the platform's files).

=========== =========================================== ===========================================
Session     Before                                      After
=========== =========================================== ===========================================
func SS     setup -83.9, hold -27.5, DFI +394.8/+80.7   setup -83.9, hold +2.1, DFI +396.0/+81.1
shift SS    setup +680.0, hold +9.9, PASS               setup +680.0, hold +2.1, PASS
func FF     setup +213.5, hold -18.0, DFI hold -2.3     setup +213.5, hold -8.6, DFI hold -2.9
shift FF    hold -5.2, DFI hold -0.9                    hold -8.6, DFI hold -2.9
=========== =========================================== ===========================================

The after column ran on the current DRAM partition, hence the DFI figures'
small change. ``make handoff-check`` failed on output hold arcs up to 22.7
ps: ``write_timing_model`` takes each output's clock-to-output from the
latest arrival, while ASAP7's pins take the low end of their capacitance
range on early paths (``clk_port_buffer`` drives 15.31 fF late and 11.98 fF
early, 23.8 ps sooner at ``ring_out_flit[264]``). The hand-off now carries
an early model per corner, from Liberty copies with each range closed to its
low end, and the check reads the pair with ``-max`` and ``-min``: HANDOFF
CHECK PASS, every judged port within 0.01 ps at SS, TT and FF. With the
SDC's 4 fF loads, 7 to 9 scan outputs still differ by up to 17.3 ps, because
the model scales its arcs by the last buffer's table and leaves out the wire
behind it. ``make budgets-check`` fails: 50 figures agree with the flat run
and 20 budgets are optimistic, the worst the DFI outputs' minimum (60 ps
against -31.5 ps at FF) and the DFI inputs' maximum (290 ps against 345.0
ps at SS).

5. Own checks on run 027's results
==================================

``make flat-ir`` passes (2.832% per rail), ``make dll-supply`` passes, and
``make physical`` fails only on the DRAM partition's routed utilisation
(56.2%). Flat timing (excerpts in ``027_flat_timing.txt``) fails on the
top's own hold miss at FF (-8.6 ps) and on DFI hold at FF (-2.4 ps from
``u_dram/u_evict.dfi_wrdata[103]`` into ``u_phy``); it finds no
unconstrained endpoint. ``make budgets-check`` fails on 21 budgets. The
hand-off check, run again on run 027 (``make handoff`` and
``handoff-check``, 9.5 min on eight threads), fails on the abstract:

.. code-block:: text

   ABSTRACT   supply pin off metal: VDD M9 x 184.200 to 185.800, 36.0 of 220.1 um long bare
   ABSTRACT supply pin shapes off their own metal in the routed top: 1  FAIL
   PORTS slow output hold   333 ports, worst model - design   +0.01 ps ... PASS

``phy_supply.tcl`` cuts the grid's VDD strap at x = 185 um back beside both
landings but leaves the top's M9 block pin on that strap at its full
length. The sign-off's checks passed on this database (LVS, DRC and grid),
and every judged port of the timing models agrees within 0.01 ps. The pin
must be cut with the strap; that and a new sign-off run were not done.
