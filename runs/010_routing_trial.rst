=======================================================
010 Routing trial: delay cells, scan links and the top
=======================================================

The partitions of run 009 went on to global and detailed routing, and the
top was taken through its clock tree on the placed partitions' views, to
find what stops each level before the first full pass. None of the three
databases of this run was finished.

1. Partitions
=============

Global routing passed on both partitions with no overflow. The bank used
20.4% of the routing resources, with M3 the fullest at 29.9%.

.. code-block:: text

   M2   181120   48392   26.72%   0 / 0 / 0
   M3   254650   76201   29.92%   0 / 0 / 0
   Total 1022643 208733  20.41%   0 / 0 / 0

Detailed routing was far slower than global routing suggested. On four
threads the bank's first iteration took 20 minutes and the second 34, and
the DRAM partition's second iteration had reached half way after 36 minutes.
Both runs were stopped.

=========== ============== ================== ==================
Level       Iteration      Violations at end  Time (min)
=========== ============== ================== ==================
fac_bank    0              3,269              20
fac_bank    1              435                34
fac_bank    2              248                about 15
fac_dram    0              5,874              about 55
=========== ============== ================== ==================

Hold repair after the tree had put 1,600 HB4xp67 delay cells into the bank
and 1,976 into the DRAM partition. The platform bars every ``*xp*`` cell to
ease congestion, and these were the only ones in the design. They are barred
again, and the scan links that needed them are now avoided instead (section
3).

2. Top on placed views
======================

The stock tree builder balanced the hardened blocks by the clock-tree path
of their views and put the top's registers at a mean of 3.7 ns. The blocks'
clock pins are now taken off the tree like the SRAMs' and tapped back, each
by its own buffer. A second attempt showed the clock port's wire, driven by
the SDC's BUFx2 across the die, at about 900 ps, so the port now drives one
BUFx12f buffer at its pin. A delay chain ahead of the top's register tree,
meant to let the blocks lead by their whole insertion delay, read no gain
after 354 stages in its session and was left out.

With both fixes the top's registers reached a mean of 556.0 ps at SS, the
PHY was tapped 114.0 ps ahead of them (target 110), and the views of the
placed partitions, whose clock pins carry the whole clock network, slowed
the taps to the partitions by up to 500 ps. That figure is not
representative. The routed views have a buffer behind the clock pin.

Hold repair at the top found 13,424 failing endpoints, nearly all scan
links, and stopped at the resizer's limit after 10,161 buffers.

3. Scan order
=============

In every level the failing hold paths were scan links between flops of two
different clock-gate branches, or between a gated and a free branch. In the
worst bank path the capturing flop's clock arrived 80 ps after the launching
flop's. Chains are now ordered clock net by clock net: the flops behind one
clock gate, or on the free clock, follow each other in a serpentine, and the
groups follow each other by their centroids. Only the links between groups
cross branches.

4. Result of the new order
==========================

The partitions were placed and clocked again with the new order and without
the HB cells. The table compares their clock-tree stage with run 009.

=========== ===================== ================= ============ ============
Level       Hold-failing before   Hold buffers      Setup (ps)   Hold (ps)
            repair
=========== ===================== ================= ============ ============
fac_bank    1,880 (run 009)       1,600 (HB)        +21.8        -15.3
fac_bank    311                   263               +23.2        -12.6
fac_dram    2,890 (run 009)       1,976 (HB)        -14.3        -13.3
fac_dram    741                   62                -23.5        -16.7
=========== ===================== ================= ============ ============

The remaining misses are on input-port registers. In the bank the eject
data registers hang on the free branch of the tree behind four balancing
buffers, 26 ps after the register that the port delays count from, so their
inputs miss hold at FF by up to 12.6 ps. In the DRAM partition the miss
record registers miss setup by up to 23.5 ps and hold by up to 16.7 ps on
different bits, as the capturing flops' clocks spread around the reference.

The top, on the placed views, had 2,340 hold-failing endpoints with the new
order, against 13,424 before. Its register tree reached a mean of 574.1 ps
at SS, and the resizer still stopped at its limit after 8,149 buffers,
mostly on paths to and from the partitions, whose placed views put their
clock pins up to 284 ps ahead of the top's registers. Detailed routing of
the bank's first iteration took 24 minutes without the HB cells, so they
were not the main cause of its slow routing.

Global routing of that top could not remove its overflow in 30 extra
iterations, dropped the non-default rule of ``clk``, ``cfg_clk`` and two
eject-buffer clock nets to reduce congestion, and started another round of
30. It was stopped there, so where the overflow lies was not read. The
placed views' LEFs block M1 to M6 over the whole partition, as the routed
ones will, so the top's channels and ring-stop region carry every east-west
top wire in both cases.
