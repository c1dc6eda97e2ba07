# ------------------------------------------------------------------------------
# grt_layers.tcl : M7 opened over the partitions for global routing
# ------------------------------------------------------------------------------

# With M7 as the top routing layer, global routing gave M7 no capacity over
# the partitions, whose abstracts block only M1 to M6, and routed the few
# nets between the north strip and the ring stop straight over the DRAM
# partition on blocked layers (run 017). Given M8 as well, it opens M7 there.
# M8 keeps no capacity, so no guide uses it, and route_layers.tcl gives
# detailed routing M7 as its top layer again.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-M8

# Clock nets keep to M4 and above. The tree stage reads clock wires with
# M5's resistance (cts_prepare.tcl), and in run 021 global routing put the
# wire from the register tree's trunk to a bank's tap on M2 and M3, where
# one BUFx4 of the tap's delay chain read 206 ps at FF against about 20 after
# the tree, and the bank's ports missed hold by 126 ps. M4 has M5's pitch
# and width. With M5 as the lowest clock layer, M6 was the clock's only
# horizontal layer, and in run 037 layer assignment left 2,581 edges over
# capacity, 2,077 on M6, and sent the tree trunk to the west ring registers
# (38 um between its buffers) over the north strip (502 um): those registers
# took the clock at 951 ps against the tree's mean of 545 ps. With M4 open
# to clocks the same tree database routed with no edge over capacity,
# the trunk straight, and setup before repair at -1,088.6 ps (TNS
# -286,417 ps) against -1,371.0 ps (TNS -2,839,305 ps).
set_routing_layers -clock M4-M8
# The ring registers stand in the 12 um strips between the die's west and
# east edges and the banks, beside their pins. In run 019 the only overflow
# left at the stock derating of a quarter (15 gcells) lay in the west strip
# beside u_bank2, for nets that turn into the channel there, while the
# layers were used to 11 to 42% over the die, and 0.15 routed. In run 020
# the west strip overflowed again at 0.15, by one or two tracks a gcell on
# M3 and M5 (282 gcells after 20 extra iterations), so the derating is
# 0.10. A region adjustment of 0 over the strips instead gave every layer
# about ten times its resources (set_global_routing_region_adjustment), so
# it is not used.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.10

set_global_routing_layer_adjustment M8 1.0

