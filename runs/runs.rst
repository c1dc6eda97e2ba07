==================
Sweetgale-FAC Runs
==================

Every run that decided something is listed below, with its record in this
folder. Timing is at SS with 5% OCV and 28 ps of setup uncertainty. Runs
that stop at placement have ideal clocks and no hold, overflow or DRC figure
(shown as a dash). From the clock tree on, hold is the worst over the
corners, and a routed run's figures are the sign-off command's. Cell counts
are after synthesis and as placed, and for the top they count its own logic.

===== ========= =============== =========== ============ ================= ======= =========== ====== ======== ===== =========
Run   Level     Stage           WNS (ps)    TNS (ps)     Cells             Util    Area (um2)  Hold   Overflow DRC   Commit
===== ========= =============== =========== ============ ================= ======= =========== ====== ======== ===== =========
001   fac_dram  placement       +12.5       0            20,415 / 23,249   54.1%   12,315      \-     \-       \-    bea3338
002   fac_bank  placement       +39.6       0            13,721 / 15,867   53.0%   10,583      \-     \-       \-    bea3338
003   fac_dram  placement       +27.8       0            20,415 / 23,249   54.1%   12,315      \-     \-       \-    bea3338
004   all       synthesis       \-          \-           see record        \-      \-          \-     \-       \-    740e585
005   fac_top   global place    -425.3      -4,105,000   37,812 / \-       70.1%   81,318      \-     \-       \-    fd4a642
006   fac_top   placement       -164.8      -1,790,200   37,812 / 47,891   50.3%   81,318      \-     \-       \-    fd4a642
007   fac_top   placement       -89.8       -365,400     37,812 / 48,249   45.4%   83,697      \-     \-       \-    fd4a642
008   fac_top   placement       +30.7       0            39,340 / \-       \-      83,697      \-     \-       \-    0de6a6b
009   fac_bank  clock tree      +21.8       0            13,721 / \-       \-      10,583      -15.3  \-       \-    e6bd8d0
009   fac_dram  clock tree      -14.3       -33.9        20,415 / \-       \-      12,315      -13.3  \-       \-    e6bd8d0
010   fac_bank  clock tree      +23.2       0            13,721 / \-       \-      10,583      -12.6  \-       \-    849a693
010   fac_dram  clock tree      -23.5       -69.5        20,415 / \-       \-      12,315      -16.7  \-       \-    849a693
011   fac_bank  routed, GDS     +26.2       0            13,718 / 14,972   54.5%   10,583      -18.1  0        0     849a693
012   fac_bank  clock tree      -3.3        -9.5         13,721 / \-       \-      10,583      -7.2   \-       \-    f8ca528
012   fac_dram  clock tree      -3.1        -7.2         20,415 / \-       \-      12,315      -8.4   \-       \-    f8ca528
012   fac_dram  routed, GDS     +1.0        0            20,413 / 23,860   56.8%   12,315      -8.8   0        44    f8ca528
013   fac_top   global route    +85.7       0            39,340 / \-       \-      83,697      \-     16,778   \-    9171c94
014   fac_bank  routed, GDS     -13.6       -268.4       13,718 / 15,627   55.0%   10,583      -3.2   0        0     20b4b43
015   fac_top   placement       -282.3      -75,598      34,675 / \-       \-      \-          \-     5,105    \-    cc11cfb
016   fac_top   placement       -214.5      -286         34,675 / \-       59.9%   \-          \-     28,512   \-    0f22e91
017   fac_top   global route    -14.9       \-           34,675 / \-       63.5%   \-          -37.5  0        \-    720d04a
018   fac_bank  routed, GDS     -12.6       -212.9       13,718 / 15,620   55.0%   10,583      -4.6   0        0     720d04a
018   fac_dram  routed, GDS     -1.0        -7.4         20,413 / 24,118   57.0%   12,315      -7.6   0        52    720d04a
018   fac_bank  ECO, GDS        +2.6        0            13,718 / 15,620   55.0%   10,583      -0.9   0        0     82ac5aa
018   fac_dram  ECO, GDS        +1.2        0            20,413 / 24,118   57.0%   12,315      -4.2   0        52    82ac5aa
019   fac_top   global route    -237.1      -36,111      34,675 / \-       \-      \-          -105.2 0        \-    41beca5
020   fac_top   global route    -368.1      -124,166     34,675 / \-       \-      \-          -30.1  2,145    \-    da8d4ed
020   fac_top   route, stopped  \-          \-           34,675 / \-       \-      \-          \-     \-       677   da8d4ed
021   fac_top   global route    -442.9      -146,971     34,675 / \-       \-      \-          -88.3  2,138    \-    c857703
021   fac_top   routed, GDS     -419.0      -124,900     34,675 / 43,508   \-      \-          -102.4 0        10    c857703
022   fac_bank  routed, GDS     +5.3        0            13,718 / 15,257   54.8%   10,583      +5.4   0        0     b0a5afb
023   fac_top   global route    -513.5      -68,012      34,675 / \-       \-      \-          -193.7 0        \-    6bd2ad1
024   fac_bank  routed, GDS     +13.6       0            13,718 / 15,054   54.6%   10,583      +5.8   0        0     86e8860
024   fac_top   global route    -488.3      -28,051      34,675 / \-       \-      \-          -11.9  0        \-    2c28a08
025   fac_top   global route    -7.6        -7.6         34,681 / \-       \-      \-          +3.3   0        \-    4e0462c
026   fac_bank  routed, GDS     +13.6       0            13,718 / 15,054   54.6%   10,583      +5.8   0        0     3dfe18b
026   fac_dram  routed, GDS     +5.8        0            20,413 / 23,361   56.1%   12,315      +2.1   0        0     3dfe18b
026   fac_top   global route    -7.6        -7.6         34,675 / \-       \-      \-          +3.3   0        \-    3dfe18b
026   fac_top   routed, GDS     -83.9       -2,886       34,675 / 40,476   \-      86,019      -8.6   0        0     3dfe18b
027   fac_bank  routed, GDS     +13.6       0            13,718 / 15,054   54.6%   10,583      +5.8   0        0     bd024d0
027   fac_dram  routed, GDS     +9.0        0            20,413 / 23,423   56.2%   12,315      +3.1   0        0     98c3ab0
027   fac_top   routed, GDS     -83.9       -2,886       34,675 / 40,476   \-      86,019      -8.6   0        0     bd024d0
028   fac_top   routed, GDS     -83.9       -2,886       34,675 / 40,476   \-      86,019      -8.6   0        0     7e165fb
029   fac_top   ECO route       \-          \-           34,675 / \-       \-      \-          \-     \-       0     0aafa0a
030   fac_top   ECO route, stop \-          \-           34,675 / \-       \-      \-          \-     \-       1,629 a157cbd
031   fac_bank  routed, trial   -7.2        -53.2        13,718 / \-       \-      10,583      -7.1   0        0     a157cbd
032   fac_bank  routed, GDS     +13.6       0            13,718 / 15,054   54.6%   10,583      +5.8   0        0     f2bb0cd
032   fac_dram  routed, GDS     +9.0        0            20,413 / 23,423   56.2%   12,315      +3.1   0        0     f2bb0cd
032   fac_top   ECO route, stop \-          \-           34,675 / \-       \-      \-          \-     \-       1,229 30775cb
033   fac_bank  routed, GDS     +13.6       0            13,718 / 15,054   54.6%   10,583      +5.8   0        0     eabcd26
033   fac_dram  routed, GDS     +9.0        0            20,413 / 23,423   56.2%   12,315      +3.1   0        0     eabcd26
033   fac_top   global route    -330.4      -6,686       35,422 / \-       \-      \-          +0.9   0        \-    eabcd26
033   fac_top   placement       +34.5       0            35,422 / \-       \-      \-          \-     \-       \-    f5766e8
034   fac_top   global route    -33.7       -33.7        35,422 / \-       \-      \-          -9.4   1,287    \-    91a2f93
034   fac_top   routed, GDS     -59.0       -1,082       35,422 / 42,242   \-      86,019      -41.1  0        0     91a2f93
035   fac_top   placement       +31.0       0            35,212 / \-       \-      \-          \-     \-       \-    8448828
036   fac_top   placement       +28.5       0            38,268 / \-       \-      \-          \-     \-       \-    baa98fb
036   fac_top   clock tree      -50.3       -309.9       38,268 / \-       \-      \-          -9.9   \-       \-    baa98fb
036   fac_top   clock tree      -49.9       -320.1       38,268 / \-       \-      \-          +4.8   \-       \-    6c6deff
036   fac_top   global route    -1,025.7    \-           38,268 / \-       \-      \-          -178.1 2,672    \-    6c6deff
037   fac_bank  routed, GDS     +13.6       0            13,718 / 15,054   54.6%   10,583      +5.8   0        0     df7b4ea
037   fac_dram  routed, GDS     +9.0        0            20,413 / 23,423   56.2%   12,315      +3.1   0        0     df7b4ea
037   fac_top   placement       +23.0       0            38,268 / \-       \-      \-          \-     \-       \-    f967db7
037   fac_top   clock tree      -52.4       -296.4       38,268 / \-       \-      \-          +5.0   \-       \-    f967db7
037   fac_top   global route    -1,466.5    -116,144     38,268 / \-       \-      \-          -393.1 2,581    \-    f967db7
037   fac_top   global route    -326.7      -52,952      38,268 / \-       \-      \-          -282.8 0        \-    6ea9ea9
===== ========= =============== =========== ============ ================= ======= =========== ====== ======== ===== =========

Before run 001 the DRAM partition placed at -89.7 ps (TNS -160.9 ps) and the
bank at +0.5 ps in a 124 um outline at 46.2%. Those runs are described in
records 001 and 002. The top's utilisation is that of all its own rows, and
its ring-stop region is given in records 005 to 007. In run 007 the top's
WNS with ``scan_en`` held low, as in the functional mode of sign-off, is
-64.0 ps (TNS -14,313 ps). Run 008 registers the eject bus and holds
``scan_en`` at 0 in the flow's functional constraints, so its figure is the
functional one. Its placed cell count and utilisation were not measured.

Runs 018 are listed twice: routed, and after the timing ECO stage by Vt
swaps, which changes no wire. Run 019's figures are those of its
global-routing database; its detailed routing did not finish. Run 020's
global-route row is before any repair at that stage, which it left out,
and its detailed routing was stopped after ten iterations with 677
violations, the router's own count. Run 021's routed row is from its
whole sign-off run: the DRC figure counts the deck's markers in the rules
that it judges, and detailed routing itself ended with 16 violations.

Run 013 is a trial on the placed partitions' views without a clock tree:
its WNS is the placement's, and its overflow the number of tracks over
capacity after 10 extra iterations of global routing.

The DRAM partition was routed in the same session as run 011, on the
database of run 010. Its detailed routing left 6,703 violations after the
first iteration and 1,409 after the second, at about 50 minutes an iteration
on four threads, and had not converged when the session ended, so it has no
row of its own yet.

Run 022's bank row is from its whole sign-off run; its DRAM partition's
routing did not finish in that run. Run 023's row is placement E of its
record (no ring-stop fence), with the block pins tapped from the port; its
placement C, with the eject buffers fenced, stopped global routing with
12,013 gcells over after five extra iterations. Run 024's bank row is
from its whole sign-off run, which passed. Its top row is
before repair at global routing, on views from the partitions'
global-routing databases, after the block pins were retuned. Run 025's
top row is after one round of repair and the retune at global routing, on
the same kind of views; its DRAM partition's routing was stopped before
its end.

Run 026's rows are from the whole sign-off run of each level. The DRAM
partition's DRC figure is the deck's; its detailed routing ended with 11
violations, 8 of them markers of the sign-off's routing check. The top was
built on the partitions' global-routing views and signed off on their
routed views.

Run 027's rows are from the whole sign-off run of each level. The DRAM
partition was routed again with its hook before detailed routing and is
signed off. The top is run 026's routing with the PHY supply landings of
its ECO stage; its timing ECO with new cells did not route clean and left
no database.

Run 028's row is from the top's whole sign-off run after its supply
landings cut the block pins with their straps; the routing is run 026's.
Its clock ECO on the routed top did not route clean in five tries (record 028).

Run 029's row is the top's ECO stage as committed at 0aafa0a: its route
ended with no marker, but with 41,386 of 43,098 nets left without wires,
since the stage had cleared the guides of the routed nets (record 029). No
database was kept as a result and nothing was signed off.

Run 030's row is the top's ECO with the route that keeps every guide,
stopped in its twelfth iteration: 1,629 markers after eleven iterations,
1,625 of them in 7 x 14 um at the west ring inputs (record 030). No
database was kept and nothing was signed off.

Run 031's row is a bank built on budgets derived from run 028's top, in a
copy of the work folder; its setup figure is the ECO stage's estimate
before the Vt fit and its hold a session of its own at FF on the routed
database. It was not signed off, and its budgets were not committed
(record 031).

Run 032's rows are every level built again from an empty build folder.
The partitions' rows are their whole sign-off runs, which repeated run
027's figures exactly. The top's row is its ECO stage with the route
that lays the block again, stopped in its ninth iteration at 1,229
markers, nearly all in the ring input corner (record 032). No top
database was kept and the top was not signed off.

Run 033's rows are every level built again from an empty build folder,
the top on the RTL with the east-merge and configuration-copy mends. The
partitions' rows are their whole sign-off runs with scan_en timed in
shift, which repeat run 032's figures. The top was stopped after global
routing, where the configuration shadow's status counters, spread over
the die, missed setup by 330.4 ps; its placement row is the same netlist
with those registers fenced below the DRAM partition (record 033).

Run 034's rows are the top of run 033's build folder taken on from its
fenced placement. Its global-routing row gives the overflow of the first
route after layer assignment, 1,226 of the 1,287 edges on M6; the
two-dimensional reports of that route and of the stage's last incremental
route list two gcells. Its routed row is the whole sign-off run, SIGNOFF
FAIL on the VSS drop and open on slack, clocks and electrical (record 034).

Run 035's rows are the top laid out again from synthesis on the RTL of
8448828 and the constraints of 7919ed8, on the partitions' routed views.
A first build on 0b47463 was stopped in global routing when the protocol
model found a merge order fault, and the second build's global routing was
stopped in its hold repair, which made no reported progress in 40 minutes
(record 035).

Run 036's rows are the top laid out again from synthesis on the RTL of
baa98fb (the response dateline and the wrapping response class), with the
tree stage's legalisation reach of ``flow/fac_top/cts_prepare.tcl``; the
second clock-tree row has the ``cfg_clk`` delay and the clock repeaters
ahead of the stage's repair (6c6deff). A first build, before the held pick
of the local responses, stopped in the tree stage on DPL-0036. The
global-route row is the first route before repair; the stage was stopped
in its repair (record 036).

Run 037's rows are every level built again from an empty build folder. The
partitions' rows are their whole sign-off runs, which repeat run 033's. The
top's placement and tree rows have the west channel's drivers moved beside
the spine (f967db7). Its global-route row is the stage's first global
routing after repair_design and setup repair, with its overflow after the
first route's layer assignment and its hold before repair; the stage was
stopped before its hold repair, and global routing was started again with
clock nets on M4 and up (record 037). The second global-route row is that
stage after its setup repair, with the hold of the 2,486 endpoints that its
hold repair faced; its first route left no edge over capacity, and its
full route before the hold repair kept 53 gcells over capacity in its 2-D
report. The stage was stopped in its hold repair, and the top was not
routed.
