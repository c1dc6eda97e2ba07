==================
Sweetgale-FAC Runs
==================

Every run that decided something is listed below, with its record in this
folder. Timing is at SS with 5% OCV and 28 ps of setup uncertainty. Runs that
stop at placement use ideal clocks, so they have no hold, overflow or DRC
figure (shown as a dash). Cell counts are after synthesis and as placed.

===== ========= ========== =========== ======== ================= ======= =========== ======== =========
Run   Level     Stage      WNS (ps)    TNS (ps) Cells             Util    Area (um2)  Hold     Commit
===== ========= ========== =========== ======== ================= ======= =========== ======== =========
001   fac_dram  placement  +12.5       0        20,415 / 23,249   54.1%   12,315      \-       bea3338
002   fac_bank  placement  +39.6       0        13,721 / 15,867   53.0%   10,583      \-       bea3338
003   fac_dram  placement  +27.8       0        20,415 / 23,249   54.1%   12,315      \-       bea3338
004   all       synthesis  \-          \-       see record        \-      \-          \-       this one
===== ========= ========== =========== ======== ================= ======= =========== ======== =========

Before run 001 the DRAM partition placed at -89.7 ps (TNS -160.9 ps) and the
bank at +0.5 ps in a 124 um outline at 46.2%. Those runs are described in
records 001 and 002.
