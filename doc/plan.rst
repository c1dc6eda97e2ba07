===========================================
Sweetgale-FAC Force-Accumulation Cache Plan
===========================================

1. Design
=========

Sweetgale-FAC is the force-accumulation cache of one LPDDR5X x16 channel of
the molecular-dynamics accelerator. It takes accumulate flits from the on-chip
ring, adds their lanes into a 32 KiB write-back cache and keeps the cache
backed by its channel through its own DRAM controller and a hard PHY. The chip
carries eight copies, one per channel. The block is built hierarchically in
ASAP7 at 1,066.7 MHz (0.9375 ns) at SS, 0.63 V and 100 C.

A flit carries a 19-bit line address, an 8-bit lane mask and eight 32-bit
two's-complement addends. The ring stop hashes the line address to one of four
bank partitions, each a two-way cache of 256 lines of 256 bits. A miss evicts
a dirty victim, stores its addends at once and requests a fill, which is added
in when it returns. The DRAM partition orders evictions and fills so that no
fill is read before the eviction of the same line has reached the PHY.
Read-and-clear requests return a line on the ring and leave it at zero. The
ports, formats and registers are specified in the Sweetgale-FAC Interface
Specification.

The block accepts one accumulate per cycle at the ring port with lines
resident, and one per two cycles at each bank.

2. Levels
=========

The design has three levels. Level names are module names and the names of
the sign-off configurations.

========= ============ ================================ ========== ==================================================
Level     Module       Instances                        Cells      SRAMs per copy
========= ============ ================================ ========== ==================================================
Top       ``fac_top``  1                                13,000     none (holds the PHY)
Bank      ``fac_bank`` 4 (``u_bank0`` to ``u_bank3``)   22,000     2 x ``fakeram_256x128``, 1 x ``fakeram7_128x64``
DRAM      ``fac_dram`` 1 (``u_dram``)                   19,000     2 x ``fakeram7_64x256``
========= ============ ================================ ========== ==================================================

The cell column gives the planned sizes. At the first synthesis the bank
has 13,721 cells, the DRAM partition 20,415 and the top's own logic 37,812,
113,111 in all (run 004).

The bank ingress queue depth ``INGRESS_DEPTH`` is the sizing parameter. It is
set in ``fac_pkg`` because hardened blocks take no parameter override, and it
must be at least 3 (section 6.1). It is 6, the accepted depth that comes
nearest to the planned sizes (run 004).

3. Clocks, resets and modes
===========================

The main clock is one eighth of the 8,533 MT/s DRAM data rate and is also the
PHY's DFI clock. The configuration ring runs on its own clock, asynchronous to
the main clock. The clocks are listed below.

=========== ================ =============== ================================
Clock       Period (func)    Period (shift)  Domain
=========== ================ =============== ================================
``clk``     0.9375 ns        10 ns           all logic but the configuration
                                             node, and the PHY's clock pin
``cfg_clk`` 5.0 ns           10 ns           configuration node in the top
=========== ================ =============== ================================

Setup uncertainty is 28 ps and hold uncertainty 8 ps in both modes. The modes
are ``func`` (``scan_en`` and ``test_mode`` low) and ``shift`` (``test_mode``
high; ``scan_en`` free at every level, so that its switch to capture is
timed). In test the tester drives ``clk`` and ``cfg_clk`` from one source in
phase, so the shift mode times the two clocks as one synchronous pair
(section 5.8).

Each level synchronises its own resets. A reset is asserted asynchronously in a
two-stage synchroniser and reaches the logic through two further flip-flops
without asynchronous clear, so every synchronous reset input sees it only on a
clock edge. ``rst_n`` is shared with the neighbouring ring stops. The
behaviour of each reset alone is given in the interface specification,
section 8.

4. Floorplan
============

4.1 Outline
-----------

The outline is a rectangle about twice as wide as tall. Ring flits enter on
the west edge and leave on the east, the configuration ring enters and leaves
on the north edge and the PHY abuts the south edge at its centre. The
placement of the partitions follows the data flow: the four banks stand in the
corners, mirrored so that every bank's ring port faces the spine between the
north and south rows, and the DRAM partition stands in the middle of the north
row above the ring stop and the PHY.

The plan's first estimate of the outline was 404 x 208 um. The placed
partitions are smaller and the top's own logic larger than estimated, so the
die is 390.906 x 220.050 um (run 015), with the origin at the south-west
corner. The table below gives the regions.

========================== ===================== ===================== ==========================
Object                     x (um)                y (um)                Orientation
========================== ===================== ===================== ==========================
west edge channel          0 to 11.988           0 to 220.050
``u_bank2`` (south-west)   11.988 to 119.988     6.000 to 103.992      MX
south strips               under each south bank 0 to 6.000
spine                      0 to 390.906          103.992 to 115.968    rows between the channels
``u_bank0`` (north-west)   11.988 to 119.988     115.968 to 213.960    R0
west channel               119.988 to 131.952    115.968 to 212.928
``u_phy``                  145.472 to 245.472    0 to 40.000           R0, halo 10 um
ring-stop region           119.988 to 270.918    0 to 103.992          around the PHY's halo
``u_dram``                 131.952 to 258.960    115.968 to 212.928    R0
east channel               258.960 to 270.918    115.968 to 212.928
``u_bank1`` (north-east)   270.918 to 378.918    115.968 to 213.960    MY
``u_bank3`` (south-east)   270.918 to 378.918    6.000 to 103.992      R180
east edge channel          378.918 to 390.906    0 to 220.050
north strip                11.988 to 378.918     212.928 to 220.050    rows over the channels and ``u_dram``
========================== ===================== ===================== ==========================

The south strips and the north strip over the banks have no rows, and the
spine has rows only between the west and east channels, because the banks
leave the top no horizontal layer: a cell there reaches the rest of the top
only along the spine (run 013). The edge channels keep rows only round the
spine, beside the ring pins: 36 um in the east channel and 84 um in the
west one, whose ring inputs need room for their hold buffers (run 021).
The north strip carries the DRAM partition's north pins and the north
ports to the channels, and the configuration node can stand in it beside
them.

The bank and DRAM origins lie on the M4 grid, so every bank pin is on a top
M4 track in all four orientations, and the DRAM partition's DFI pins (x 169.5
to 196.2 um) lie within the span of the PHY's (164.9 to 200.9 um).

Every top channel is at most 12 um wide.

4.2 Partition outlines
----------------------

Utilisation is the area of cells and macros over the core area, as placed
after repair. The targets are 53% for a bank and 54% for the DRAM partition,
and the outlines are set from the areas measured after placement.

The bank's macros take 2 x 16.72 x 84.0 + 16.72 x 21.6 = 3,170.1 um2 and its
placed cells 2,409.9 um2, so 53% needs (2,409.9 + 3,170.1) / 0.53 = 10,528 um2
of core. The height stays at 97.992 um (section 4.3), which leaves 97.47 um
of rows, so the bank is 108.0 um wide (run 002). The DRAM partition's two
33.25 x 46.8 um SRAMs take 3,112 um2 and its placed cells 3,497 um2, so 54%
needs 12,239 um2 of core, and the partition is 127.008 x 96.960 um at the
plan's aspect (run 003).

4.3 Bank
--------

The bank's data SRAMs stand flush with its north edge along its west side,
with their pins facing east, which leaves rows below them for tap cells. All
bank pins are on M4 on the east edge: the ring-side port (``eject_``,
``resp_``) in the lowest 32 um, next to the spine, and the DRAM-side port
(``miss_``, ``fill_``) from 34 to 66 um. The ring-side port has 292 pins. At two
M4 tracks (96 nm) a pin, 32 um holds 333 pins. The bank height of 97.992 um
is a multiple of the M4 pitch (48 nm), so the pins of the mirrored copies
stay on the top's M4 tracks.

4.4 DRAM partition
------------------

The DRAM partition carries bank 0's port on its west edge and bank 1's on its
east edge. Its south edge carries bank 2's port, the DFI pins and bank 3's
port, from west to east, with the DFI pins within the span of the PHY's DFI
pins.

4.5 Routing layers
------------------

Partitions route on M1 to M6 and the top on M7, so top signals cross a
partition only north to south on M7. East-west top wiring uses the spine, the
ring-stop region and the channels. The 288-bit ring runs along the spine, and
M8 and M9 carry power.

4.6 Wiring south of the DRAM partition
--------------------------------------

The region between the DRAM partition's south edge and the PHY (x 131.952 to
258.960 um, y 40.000 to 115.968 um, the spine's middle included) carries the
DFI, the south banks' DRAM-side ports, the banks' eject and response ports and
most of the ring stop. The table below gives the routed wire length of each
group of nets inside the region in run 021, by layer, against the track
length that each layer offers there (the region's area over the layer's
pitch, before the grid's straps take their share), as
``scripts/floorplan/region_wiring.py`` counts them in the routed DEF. Three
nets to other partition pins are left out.

============================= ====== ======= ======= ======= ======= ======= =======
Nets                          Count  M2 (um) M3 (um) M4 (um) M5 (um) M6 (um) M7 (um)
============================= ====== ======= ======= ======= ======= ======= =======
Ring stop and other top logic 28,741 41,676  88,053  106,255 32,338  39,575  2,367
South banks, miss and fill    582    19      130     5,589   24,592  7,033   9,487
Clock                         1,534  5,841   16,769  11,986  6,524   5,460   254
DFI, both ways                280    22      48      874     14,555  3,075   6,661
Banks' eject and response     342    788     663     3,854   1,703   6,856   83
Ring, west and east registers 120    110     142     536     261     1,550   1
Track length                         268,015 268,015 201,011 201,011 150,758 150,758
Use                                  18%     39%     64%     40%     42%     13%
============================= ====== ======= ======= ======= ======= ======= =======

On average no layer is full. The ring stop's own wiring takes most of M3
and M4, and the DFI and the south banks' ports run north to south on M5 and
M7. Run 021's overflow (M6 942, M5 644 and M7 469 gcells at global routing)
lay in hot spots, where the DFI nets and the south banks' ports change layer
to reach their pins on the DRAM partition's south edge and the PHY's north
edge, and the ring stop's cells filled the rows beneath. In run 021 the
eject buffers of all four banks and the response logic spread over the
whole region, so that the eject data of each bank (145 nets) crossed it to
reach the bank's port. Run 023 fenced the eject buffers at the side of the
region that faces their bank's port. The fences kept half their area empty,
so the three flit queues spread over the whole die (the north strip and the
west edge channel included), global routing read 12,013 gcells over
capacity after its fifth extra iteration against run 021's 676, and the
queues' clock gates, whose registers now spanned the die, missed setup by
190 ps at the tree stage. Fencing the response logic and the queues as well
cost 100 to 430 ps of setup at placement. None of those fences is kept, and
the region's congestion is still open.

The configuration shadow's status counters and status snapshot (130
registers) are fenced during global placement in 30 x 4 um of the spine
below the DRAM partition (``flow/fac_top/regions.tcl``), and the fence is
lifted before legalisation. Left free, the placer spread them over the die
and they missed setup by 330.4 ps at global routing (run 033). Fenced, the
top read -33.7 ps at global routing and -59.0 ps routed, where the worst
paths are the eject buffers' (run 034). Its first global route kept 1,287
gcell edges over capacity after layer assignment, 1,226 of them on M6, and
detailed routing ended clean.

5. Timing budgets
=================

5.1 Partition ports
-------------------

Every partition port except the clock, resets, scan enable and the DRAM
partition's configuration inputs is registered inside the partition. A
partition counts its port delays from its registers' mean clock arrival
(``at_mean_arrival``), and the top taps each partition's clock pin ahead of
the top registers' mean by the partition's insertion delay, so that the
registers of both levels take the clock together. Every budget is therefore a
time from the top registers' mean clock arrival.

The budgets are derived from the routed top by ``make budgets``, which writes
``constraints/budgets/LEVEL.MODE.sdc`` for the partition SDCs to source. It
reads the top's database, its sign-off parasitics and the partition views that
the top's sign-off run read (by the hashes in its report), one corner a session, and stops unless each session's
worst slack and mean clock arrival agree with sign-off's within 0.5 ps.
Maximum figures are read at SS and minimum ones at FF. An input's figure is
its latest or earliest data arrival at the partition pin less the top
registers' mean arrival, which is 431.2 ps at SS and 267.8 ps at FF in run
021. An output's figure is the output delay that the top's required time at
the pin amounts to, against the capturing register's own clock. Where the
other end is a block, its clock pin is taken at the mean less its lead (the
partition's insertion delay in its view of that corner, or the PHY's 110 ps)
and not where run 021 puts it, because there the block pins take the clock
160 to 280 ps late at SS. The DFI figures thus rest on the PHY's data-sheet
figures of section 5.3, with the top's 10% derate on the PHY's views, and on
the measured top wire.

A measured figure takes a margin of 20 ps on the side that tightens the
partition and is rounded outward to 5 ps. The margin covers a tapped pin's
10 ps tolerance on its lead (section 5.5) and the 8.5 ps by which the flow's
extraction reads setup worse than sign-off's (section 5.7).

Some budgets are rules. Between the two partitions (miss and fill ports and
the miss credit) the top has only wire, so each partition keeps 200 ps of the
period and both delays are the period less 200 ps. The wire then has
737.5 - (937.5 - 28 - 737.5) = 565.5 ps in func, against 76.6 ps measured at
worst (bank 3's fill port). The minimum of these ports follows from the other
partition's fast view (its clock to output, or its input hold) and the top
wire at FF. No other maximum may leave a partition less than those 200 ps.
Where the top's figure would, the budget is held at 737.5 ps (floor in the
table) and the path is a miss of the top. ``scan_en`` is static in
functional operation, where sign-off holds it low and the top does not time
it within one period, so its functional maximum keeps half the period and
its minimum is read with the top's case analysis on it removed. In shift
its input delay is a rule of each partition's shift SDC and is not derived:
the tester's 4,000 ps at the top's port and 4,000 ps more for the top's
enable tree, 8,000 ps at most and 0 ps at least, which leaves the
partition 10,000 - 28 - 8,000 = 1,972 ps for its own tree. ``dram_cfg``
and ``cfg_ready`` reach the DRAM partition's timers and start-up logic
without a port register, so each side keeps half the period. The
partition's SDC sets their input delay to 468.75 ps at most and 0 ps at
least (section 5.8), and ``make budgets`` does not derive them.

The budgets of run 021 (commit c857703) are given below in ps. The basis
refers to the maximum in func, and every minimum but that of ``dram_cfg`` and
``cfg_ready`` is measured.

============ ===== ========================================= ==== ======== ======== ========= ========= ===========
Level        Group Ports                                     Dir. func max func min shift max shift min Basis
============ ===== ========================================= ==== ======== ======== ========= ========= ===========
``fac_bank`` eject ``eject_valid``, ``eject_data``           in   737.5    40       885       40        floor
``fac_bank`` eject ``eject_credit``                          out  100      -40      100       -40       measured
``fac_bank`` resp  ``resp_valid``, ``resp_data``             out  500      -20      500       -20       measured
``fac_bank`` resp  ``resp_credit``                           in   320      50       320       50        measured
``fac_bank`` miss  ``miss_valid``, ``miss_data``             out  737.5    10       9800      10        split
``fac_bank`` miss  ``miss_credit``                           in   737.5    15       9800      15        split
``fac_bank`` fill  ``fill_valid``, ``fill_data``             in   737.5    20       9800      20        split
``fac_bank`` scan  ``scan_in``                               in   737.5    50       4390      50        floor
``fac_bank`` scan  ``scan_out``                              out  550      30       4175      30        measured
``fac_bank`` scan  ``scan_en``                               in   468.75   325      8000      0         half period
``fac_dram`` miss  ``bank*_miss_valid``, ``bank*_miss_data`` in   737.5    25       9800      25        split
``fac_dram`` miss  ``bank*_miss_credit``                     out  737.5    15       9800      15        split
``fac_dram`` fill  ``bank*_fill_valid``, ``bank*_fill_data`` out  737.5    10       9800      10        split
``fac_dram`` dfi   every ``dfi_*`` output                    out  305      60       305       60        measured
``fac_dram`` dfi   every ``dfi_*`` input                     in   290      150      290       150       measured
``fac_dram`` scan  ``scan_in``                               in   705      50       4330      50        measured
``fac_dram`` scan  ``scan_out``                              out  450      25       4075      25        measured
``fac_dram`` scan  ``scan_en``                               in   468.75   295      8000      0         half period
``fac_dram`` cfg   ``dram_ready``, ``miss_event``            out  90       -40      125       -40       measured
``fac_dram`` cfg   ``dram_cfg``, ``cfg_ready``               in   468.75   0        5000      0         half period
============ ===== ========================================= ==== ======== ======== ========= ========= ===========

The measured figures of func in run 021 are given below in ps, before margin
and rounding, each with the pin that sets it. In shift the scan ports carry
the top's 4,000 ps port delays and the status outputs reach 102.1 ps at SS,
and the other figures differ by less than 1 ps.

============ ========================================= ==== ======== ============================== ======== ==============================
Level        Ports                                     Dir. Max (SS) Set by                         Min (FF) Set by
============ ========================================= ==== ======== ============================== ======== ==============================
``fac_bank`` ``eject_valid``, ``eject_data``           in   861.2    ``u_bank0/eject_data[44]``     61.9     ``u_bank2/eject_data[127]``
``fac_bank`` ``eject_credit``                          out  78.9     ``u_bank1/eject_credit``       -16.2    ``u_bank3/eject_credit``
``fac_bank`` ``resp_valid``, ``resp_data``             out  475.6    ``u_bank0/resp_valid``         4.8      ``u_bank3/resp_data[102]``
``fac_bank`` ``resp_credit``                           in   295.1    ``u_bank3/resp_credit``        74.0     ``u_bank0/resp_credit``
``fac_bank`` ``miss_valid``, ``miss_data``             out  153.8    ``u_bank3/miss_data[66]``      30.0     ``u_bank0/miss_data[7]``
``fac_bank`` ``miss_credit``                           in   222.5    ``u_bank3/miss_credit``        38.4     ``u_bank0/miss_credit``
``fac_bank`` ``fill_valid``, ``fill_data``             in   281.9    ``u_bank3/fill_data[37]``      42.4     ``u_bank1/fill_valid``
``fac_bank`` ``scan_in``                               in   742.3    ``u_bank0/scan_in[2]``         71.1     ``u_bank2/scan_in[3]``
``fac_bank`` ``scan_out``                              out  529.0    ``u_bank2/scan_out[0]``        53.3     ``u_bank1/scan_out[2]``
``fac_bank`` ``scan_en``                               in   2447.8   ``u_bank2/scan_en``            348.7    ``u_bank1/scan_en``
``fac_dram`` ``bank*_miss_valid``, ``bank*_miss_data`` in   247.5    ``u_dram/bank3_miss_data[66]`` 48.2     ``u_dram/bank1_miss_data[40]``
``fac_dram`` ``bank*_miss_credit``                     out  134.8    ``u_dram/bank3_miss_credit``   39.0     ``u_dram/bank0_miss_credit``
``fac_dram`` ``bank*_fill_valid``, ``bank*_fill_data`` out  183.3    ``u_dram/bank3_fill_data[37]`` 34.2     ``u_dram/bank0_fill_valid``
``fac_dram`` every ``dfi_*`` output                    out  283.3    ``u_dram/dfi_wrdata[82]``      82.1     ``u_dram/dfi_rddata_en``
``fac_dram`` every ``dfi_*`` input                     in   267.2    ``u_dram/dfi_rddata[62]``      174.2    ``u_dram/dfi_rddata_valid``
``fac_dram`` ``scan_in``                               in   682.7    ``u_dram/scan_in[0]``          74.0     ``u_dram/scan_in[1]``
``fac_dram`` ``scan_out``                              out  429.3    ``u_dram/scan_out[0]``         47.8     ``u_dram/scan_out[2]``
``fac_dram`` ``scan_en``                               in   1172.0   ``u_dram/scan_en``             319.0    ``u_dram/scan_en``
``fac_dram`` ``dram_ready``, ``miss_event``            out  66.6     ``u_dram/dram_ready``          -15.1    ``u_dram/miss_event``
``fac_dram`` ``dram_cfg``, ``cfg_ready``               in   244.2    ``u_dram/dram_cfg[2]``         33.1     ``u_dram/dram_cfg[90]``
============ ========================================= ==== ======== ============================== ======== ==============================

Run 021's figures carry that layout's faults, so the budgets must be derived
again once the top is rebuilt with its clock taps mended. The eject inputs
are held at the floor because an unbuffered INVx2 drives 310 ps of wire to
``u_bank0``, and the bank's scan inputs because the top put nine hold
buffers on them against the late bank taps. Such hold buffers are also in the
eject, scan and ``scan_en`` minima, which a rebuilt top may no longer give.
The ``scan_en`` tree took 2,073 ps from its port at SS, since the top's flow
repairs no setup on it, and the shift rule's 4,000 ps for the top's tree
covers that. A negative minimum output delay asks the partition to hold its
output for that time plus 8 ps after the mean edge at FF, which the DRAM
partition's present view misses on its status outputs by about 8 ps (an
estimate from the view).

The budgets check (``make budgets-check``) counts each port from the
partition's own registers in the flat run instead, so the two agree only
where the top delivers each partition's clock at the mean less its lead.
On run 028's routed top it does not: at SS the partitions' pins plus their
leads come 43 to 74 ps before the top's mean of 559.3 ps, at FF 35 to 59
ps before 343.4 ps (run 031). The tree stage tunes the pins on global
routes and against the global-routing views, whose leads read 9 to 16 ps
over the routed views', and the extracted wires move the pins again. The
budgets check's DFI output minimum of -32.0 ps against the derived 55 ps is
that offset. The top's ECO stage therefore moves each block pin to the
mean less its routed view's lead on extracted wires (section 5.5), and the
budgets are derived from the top after that stage. A bank built on budgets
derived from run 028's top, before its ECO, got an eject input minimum of
-35 ps and kept hold misses of -7.1 ps at FF on 82 eject registers after
680 hold buffers (run 031); those budgets were not taken.

5.2 Ring ports
--------------

The ring ports carry 420 ps of input and output delay, so 937.5 - 420 - 28 =
489.5 ps remain between a pin and its register. The ring registers stand
beside their pins and use about 100 ps of it, so a neighbouring stop built the
same way closes with the wire between the two. Pass-through takes three
cycles: the west register, the ring-stop register and the east register.

5.3 DFI
-------

The PHY's data sheet references its DFI figures to its clock pin: inputs need
150 ps of setup and 40 ps of hold, and outputs are valid 300 ps after the pin.
The pin has 110 ps of internal clock latency. The top's clock tree reaches the
PHY's pin 110 ps ahead of the DRAM partition's registers, so the PHY's
internal clock is balanced with them.

DFI outputs then have 937.5 - 110 - 150 - 28 = 649.5 ps from the partition's
register to the PHY's pin. DFI inputs change 300 - 110 = 190 ps after the
registers' clock and have 937.5 - 190 - 28 = 719.5 ps to reach their register.
Hold at FF is met in both directions without delay cells, because the PHY's
outputs change 190 ps after the capturing edge and its 40 ps input hold falls
110 ps before the launching edge.

5.4 SRAM clock advance
----------------------

The bank's read path runs from the SRAM clock through its 218 ps clock to
output (240 ps with the 10% derate of a typical-only view), the forwarding
mux and a 32-bit adder into the sum register. The SRAM clock pins are reached
about 100 ps before the bank's registers at SS, which gives that path
937.5 + 100 - 28 = 1,009.5 ps. The advance shrinks to about 45 ps at FF, where
it covers most of the SRAM's 50 ps input hold. The paths into the SRAMs keep
937.5 - 100 - 28 = 809.5 ps less the SRAM's setup.

5.5 Clock trees
---------------

Each level's register tree is built by the tree builder from BUFx4, BUFx8
and BUFx12f buffers in LVT, with clock wires estimated on M5. Macro clock
pins are taken off the clock net before the tree and tapped back after it,
each by a BUFx12f buffer at the pin, from the tree net that brings the pin
nearest its target. The targets below are leads on the registers' mean
clock arrival at SS.

================== ========================== ==================================
Macro              Lead at SS                 Reason
================== ========================== ==================================
Bank SRAMs         100 ps                     read path into the sum register
DRAM SRAMs         60 ps                      50 ps of input hold at every corner
``fac_bank``       its mean register arrival  partition registers with the top's
``fac_dram``       its mean register arrival  partition registers with the top's
``dram_phy``       110 ps                     PHY's internal clock with the
                                              DRAM partition's registers
================== ========================== ==================================

A partition's mean register arrival is measured on its routed database and
kept beside its Liberty views. The clock port drives one BUFx12f buffer at
its pin, and every tree and tap hangs below that buffer. In a partition each
macro pin is tapped from the tree net that brings it nearest its target. At
the top every block pin gets a BUFx12f driver of its own beside the port
buffer, so that each long wire to a block has one load, and the south
banks' wires, which run about 260 um from the north edge, get a repeater at
the north corners of the ring-stop region's rows. The clock port stands at
the north end of the channel between ``u_bank0`` and ``u_dram`` (x 125.5
um), so that every wire to the spine, the south banks and the PHY runs down
that channel (run 019).

The mean that the leads count from was read in run 021 while every tap
still loaded the port buffer's net, which slowed the registers' tree: it
read 622.2 ps at the tree stage and 434.5 ps on the same database once the
taps had their own drivers, so every block pin was tapped about 190 ps
late, and the banks' eject ports missed hold at FF by 102 ps after routing.
The mean is now read again after the taps have their drivers. Where a block
pin cannot come early enough from its driver (the far banks need about
280 ps of lead at SS, 330 um from the port), the registers' tree and every
other load of the port buffer's net are delayed behind the port by a chain
of buffers until no block pin is late, and each early pin gets a chain of
BUFx4 buffers in front of its tap. In run 023 this placed the six block
pins within 13 ps of their leads at the tree stage.

The tree builder balances the branches behind the clock gates coarsely: in
the partitions' clock-tree runs the registers' arrivals at SS spread over
50 to 60 ps (run 012), and the DRAM partition's free branch came up to
114 ps before the mean (run 010). A partition's port registers count their 200 ps
from the mean arrival, so an early one missed setup (-23.5 ps in the DRAM
partition) and a late one hold. After the tree, every group of registers
that share a leaf driver on ``clk`` and lies more than 10 ps before the
arrival of the 95th percentile gets delay buffers in front of that driver,
one round at a time; a driver that also feeds other clock cells first gets a
BUFx8 between it and its registers. This brought the registers within 29 ps
(bank) and 32 ps (DRAM partition) of each other. The SDC is then read again,
so that the port delays count from the new mean, and the macro pins are
tapped from it; a tap that leaves its pin early gets a chain of BUFx4
buffers in front of it.

At the top this balancing does not survive routing. Read on global routes
and routed, the same tree differs by -28 to +51 ps per register group at
SS (run 028): single clock nets extract 23% less to 46% more capacitance
than their global routes estimate, the ring stop's gated leaves come out
about 45 ps late and the main tree's leaves about 27 ps early. A spread of
that kind is not mended by scaling the layers' RC, so the top's groups are
balanced again on extracted wires in its ECO stage (``eco_top.tcl``),
each by its own setup, hold and port-window slack.

The ECO's incremental route must keep the guides of every net. The router
keeps wires only on the nets that have guides: with the guides of the
routed nets cleared, so that only the new nets were routed, it ended run
029 with no marker but left 41,386 of 43,098 nets without wires, and its
wire length while routing (56,289 um against 728,359 um with every guide)
shows that it never saw the old wires. With every guide kept it lays the
whole block again from the guides (40,743 markers after the first
iteration in run 029, 37,679 in the route stage of run 026), at about the
cost of the route stage (2 h on eight threads in run 026). The new cells
and their nets are in ``flow/scripts/eco_route.tcl``. Laid again with the
ECO's 536 cells, the route stalled (1,629 markers after eleven
iterations, run 030): 1,625 of them lie in 7 x 14 um at the west ring
inputs, where the ring inputs' hold chains (574 BUFx2 in 8 x 18 um) meet
nine clock stages of the west ring's port groups. The ECO therefore keeps
its new cells 8 um in from the ring pins on the west and east edges
(``ECO_PIN_KEEPOUT``). With it the route stalled again (run 032, 1,229
markers after eight iterations, nearly all in the same corner): the
keep-out moved the stages only to its inner edge, and each stage had taken
its group's 22 to 24 register clock pins off the tree's net, so 144 clock
pins of the corner lost their wires. A port group's stage now goes in
front of its driver's input where that driver is a buffer or an inverter
that drives the group alone, and the group's net keeps its pins and wires;
in run 032's trial to legalisation every one of the 60 stages went there,
but its route followed the stalled one within 3% over five iterations
before it was stopped, so the corner's other changes and its own density
remain to be read.
Since the ECO's route lays the block again, the route stage before it stops
after its first optimisation iteration when the ECO is on
(``TOP_ECO_REPAIR=1``): its wires serve only the ECO's extraction, which
read the block pins within 2 ps of a clean route's (run 032).

The same stage moves each hardened block's clock pin to the registers'
mean less the lead of the block's routed view, with BUFx4 stages ahead of
its tap, since the partitions' budgets count from that mean (section 5.1).
On run 028's top it took the partition pins from 61 to 83 ps early to
within 11 ps with 14 stages, on the stage's own extraction (run 031).

5.7 Hold repair and ECO
-----------------------

A port register's hold and setup share one window: the derates apply to the
reference register's clock path and to the port register's own without a
common part, which costs about 10% of the insertion delay, and the hold
check adds 8 ps of uncertainty. After the tree, repair runs with a setup
margin of 20 ps and a hold margin of 5 ps, and a second hold pass may then
spend setup down to zero; after global routing a third pass does the same
with a hold margin of 8 ps. On the bank that took hold from -18.1 to -3.2 ps
and setup from +26.2 to -13.6 ps on the eject data inputs (run 014), whose
bits then close their window from both sides. The last hold misses, which appear only with
extracted wires, are meant for an ECO on the routed database: fillers out,
placed cells locked, hold buffers added and legalised, their nets' wires
removed and routed again incrementally, fillers back
(``flow/scripts/eco.tcl``). Its first trial did not converge in detailed
routing (run 012): the script's own extraction had rewritten the wires of
every net in the session. The script now extracts in a session of its own,
and the flow's ECO stage uses only its first step, which fits each port
register's window by Vt swaps on cells that drive a single pin, so that no
wire changes. Its margins (-6 ps setup, 6 ps hold) allow for the flow's
extraction reading setup about 8.5 ps worse and hold about 4 ps better than
sign-off's. On the bank this took sign-off's setup from -12.6 to +2.6 ps
and hold from -4.6 ps on 46 endpoints to -0.9 ps on 4 (run 018). The
buffer repair and incremental routing after it have not been run.

5.8 Crossings and resets
------------------------

In functional mode, crossings between ``cfg_clk`` and ``clk`` are bounded by
``set_max_delay -ignore_clock_latency`` of at most 0.9375 ns with
``set_false_path -hold``, each with its reason. In shift the two clocks are
one synchronous pair, so those paths, ``scan_en``'s into the ``cfg_clk``
registers among them, keep their setup and hold checks at the shift period.
The top's tree stage therefore delays the ``cfg_clk`` tree to the arrival of
the shadow's ``clk`` registers (``flow/fac_top/cfg_clock.tcl``), and the
flow keeps the hold checks between the clocks so that its hold repair
covers the capture cycle. The asynchronous reset inputs are bounded the same way.
No multicycle path, clock group or disabled arc is used. The table below
lists every other exception and mode setting of the SDC files with its
ground.

================================================ ================ ==========================================
Exception                                        Levels           Ground
================================================ ================ ==========================================
``set_case_analysis`` on ``test_mode``           every level      mode setting; the flow leaves it free so
                                                                  that repair sees its net
``set_case_analysis 0`` on ``scan_en``, func     every level      static in functional operation; shift
                                                                  leaves it free, so that its switch is
                                                                  timed against the shift clock
``set_false_path -setup -from scan_en``          every level,     switches only at the shift clock; the
                                                 flow only        flow leaves it free for hold repair
``set_case_analysis 0`` on                       top              every address the scheduler drives has
``u_dram/dfi_address[9]``                                         bit 9 at 0 (read in the RTL)
``set_max_delay``, ``set_false_path -hold`` on   every level      asynchronous, retimed by the reset
``rst_n`` and ``cfg_rst_n``                                       synchronisers
``set_max_delay``, ``set_false_path -hold``      top, func        asynchronous clocks, four-phase
between ``cfg_clk`` and ``clk``                                   handshakes through synchronisers; the
                                                                  flow keeps the hold checks
================================================ ================ ==========================================

``dram_cfg`` and ``cfg_ready`` into the DRAM partition carried a hold
exception inside ``clk``, on the ground that a setting that lands a cycle
early is as valid. Nothing in the RTL holds them while the scheduler reads
them: ``cfg_ready`` rises while the scheduler waits for it, and a copy of
the configuration can be applied at any time, so a hold miss can split a
multi-bit setting. The exception and the top's bound on the same pins are
gone, and both inputs are timed like any other (review table, row L1).

6. Credit loops and buffer depths
=================================

6.1 Bank link
-------------

An eject buffer sends a flit to its bank as two beats. The loop from a beat
leaving the eject register to the returned credit reaching the eject buffer's
counter takes at least six cycles. At one flit per two cycles a bank therefore
needs three credits. ``INGRESS_DEPTH`` = 6 also holds a replayed operation at
the queue head and the flits that arrive behind it.

6.2 Ring link
-------------

A flit leaves the sender's east register in cycle 0, is registered at the
receiver's west edge at the end of cycle 0, leaves the class buffer in cycle
1, and its credit is registered out in cycle 2, taken in by the sender in
cycle 3 and counted in cycle 4. The loop is five cycles, so a class buffer of
``RING_FIFO_DEPTH`` = 6 sustains one flit per cycle with one entry to spare.

6.3 Eject buffers
-----------------

With random line addresses each bank receives a flit in a quarter of the
cycles and drains one per two cycles. With two-flit eject buffers the local
buffer stalls in about 1.9% of cycles, and every further flit of depth cuts the
stall rate about ninefold. A flit taken for ejection is registered once before
it enters its eject buffer, and it counts against the buffer's depth from the
cycle in which it is taken, which costs one entry (run 008). ``EJECT_DEPTH`` =
6 therefore acts as five entries and stalls in about 3e-5 of cycles, so the
port accepts one accumulate per cycle. The workload run measures 1000
accumulates per 1000 cycles at a depth of 6 and 998 at a depth of 4, and the
depth of 8 used before cost 2,304 more flip-flops in the top (run 015).

6.4 Responses and misses
------------------------

Each bank holds one reserved response entry (``RESP_CREDITS``), so a
read-and-clear never waits for ring space after it has issued. Each bank holds
``MISS_CREDITS`` = 2 record slots in the DRAM partition. The DRAM partition
accepts one record per two cycles from each bank.

7. Power grid and IR
====================

M8 and M9 carry the top grid over the whole die, fed from flip-chip bumps.
``VDD`` and ``VSS`` each have their own 50 um bump grid, offset by half a pitch
in both directions, so the nearest bumps of the two rails are 35 um apart.
Bumps of both rails stand over the PHY's core part, which draws 45 mW in
75 x 40 um (64 mA at 0.7 V). Partitions carry M1 and M2 rails and M5 and M6
straps, with block pins on M6, and the SRAMs' M4 supply pins are crossed by
M5 straps.

The PHY's core supply pins are four 1.6 um M8 stripes per rail, and its
current counts from their centre (x = 182.97 um). The grid's M9 straps cross
them 1.2 to 7 um from there with no bump above, so in run 026 the current ran
along the stripes and the drop reached 7% at the PHY. Each rail therefore
has an M9 landing over the stripes' centre with a via stack on every stripe
of its net that it crosses, laid after routing since M8 and M9 carry no
signal (``flow/fac_top/phy_supply.csv``). The ``VSS`` landing lies under the
pad of the grid's bump at (190, 37). ``VDD`` gets a bump of the PHY's own at
(183, 8), 19 um from the grid's ``VDD`` bump at (165, 12) and 30 um from the
nearest ``VSS`` bump, and the grid's ``VDD`` strap at x = 185 um is cut back
beside both landings to keep the wide-metal spacing of 1 um.

``VDDDLL`` comes from two dedicated bumps over the PHY's DLL quarter, 20 um
apart and off the regular pattern, straight down to the PHY's ``VDDDLL`` pins
on M8. The ``VDD`` and ``VSS`` grid is cut out on M8 and M9 over the quarter
and around those bumps, and ``VDDDLL`` connects to nothing else.

The static drop limit of 3% per rail, flat, is shared as 2.4% at the top
(15.1 mV at 0.63 V) and 0.6% in each partition (3.8 mV), because the drops of
the levels add. The SRAM powers for IR analysis are estimates: 4 mW for each
``fakeram_256x128``, 1.5 mW for each ``fakeram7_128x64`` and 3 mW for each
``fakeram7_64x256``.

8. Test
=======

Full scan uses the ASAP7 scan flip-flops, swapped in by a database script
after synthesis and stitched by location. Each bank and the DRAM partition
have four chains. The top has three on ``clk`` and one on ``cfg_clk``, so it
has 24 scan inputs and outputs. Chains never mix clocks and never end on a
synchroniser's first stage, and the reset synchroniser flip-flops are left out
of the chains. Clock gates are ``ICGx1`` cells behind a wrapper, with the test
enable tied to ``scan_en``.

9. Verification
===============

The interface specification and the reference model of the testbench came
before the RTL. The ring-stop, bank and DRAM ordering of tokens, fills and
evictions is model-checked in Murphi (``make model``). The self-checking
top-level testbench tests every level where it stands, and its workload run
prints the throughput and pass-through figures that the locked limits hold.
