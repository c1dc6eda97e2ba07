# ------------------------------------------------------------------------------
# backend.mk : fac_top settings from the clock tree on
# ------------------------------------------------------------------------------

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

SLOW_MACRO_LIBS = $(ADDITIONAL_LIBS)
FAST_MACRO_LIBS = $(TOP_ABSTRACT)/fac_bank_fast.lib \
                  $(TOP_ABSTRACT)/fac_dram_fast.lib \
                  $(PHY_DIR)/dram_phy_ff.lib

# The partitions' GDS is merged in. The PHY comes as a black box with no
# layout of its own.
PARTITION_RESULTS = $(PROJECT_DIR)/build/flow/$(1)/results/asap7/$(1)/base
export ADDITIONAL_GDS  = $(call PARTITION_RESULTS,fac_bank)/6_final.gds \
                         $(call PARTITION_RESULTS,fac_dram)/6_final.gds
export GDS_ALLOW_EMPTY = fakeram.*|dram_phy

# Each hardened block's clock pin leads the top's registers by the block's
# own insertion delay at SS: its registers' mean arrival, which views.tcl
# writes beside its Liberty view, or the PHY's 110 ps.
BANK_INSERTION := $(shell cat $(TOP_ABSTRACT)/fac_bank.clock 2>/dev/null)
DRAM_INSERTION := $(shell cat $(TOP_ABSTRACT)/fac_dram.clock 2>/dev/null)
export MACRO_CLOCK_ADVANCE = fac_bank $(BANK_INSERTION) fac_dram $(DRAM_INSERTION) dram_phy 110
# The block pins lie up to 250 um from the clock port, so each one that is
# tapped from the port buffer's net gets a driver of its own there
# (macro_clock.tcl).
export MACRO_CLOCK_PORT_DRIVERS = 1
# The south banks' pins were still 37 and 40 ps late from drivers of their
# own (run 019), so their wires are split at the north corners of the
# ring-stop region's rows.
export MACRO_CLOCK_WAYPOINTS    = u_bank2 {125 110} u_bank3 {266 110}
# The west ring registers keep the tree's own arrival, which lies before the
# mean at SS: their inputs have 0 ps of minimum delay and 420 ps of maximum,
# so an early clock saves hold buffers in the edge channel and costs setup
# that the input budget leaves spare.
export CLOCK_BALANCE_EARLY      = u_ring_west.*
# Left undelayed they came 54.4 ps before the mean at SS (run 021), so they
# are balanced to 30 ps before the balancing target instead.
export CLOCK_BALANCE_EARLY_LEAD = 30
# Every block pin keeps a driver of its own at the port, and the registers'
# tree is delayed behind it until no block pin is late (macro_clock.tcl).
export MACRO_CLOCK_FROM_PORT    = 1
# Clock gates whose registers all come early are delayed in front of the
# gate, so that their enables keep their time (clock_balance.tcl).
export CLOCK_BALANCE_GATES      = 1

include $(PROJECT_DIR)/flow/backend.mk

# The tree stage legalises with a wider reach (cts_prepare.tcl) and delays
# the cfg_clk tree to the shadow's clk registers before the common repair
# (cfg_clock.tcl).
export PRE_CTS_TCL  = $(TOP_FLOW)/cts_prepare.tcl
export POST_CTS_TCL = $(TOP_FLOW)/cts_repair.tcl

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The tree builder's own repair of long clock wires puts its buffers on the
# straight line, and in run 017 one stood over u_bank0 on the way to the west
# ring fence, 60 um from the nearest row, where legalisation failed
# (DPL-0036). The flow's arguments are repeated here without it.
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                  -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) -buf_list {$(CTS_BUF_LIST)}

# ------------------------------------------------------------------------------
# Repair effort
# ------------------------------------------------------------------------------

# In run 015 the top's 2,717 violating endpoints were clock gate enables,
# whose gates sit on their own tree about 250 ps ahead of the registers, and
# control paths that crossed the ring-stop region several times; repair at
# every endpoint ran for hours, and was bounded to the worst 5%. Since run
# 017 the ring stop keeps to its region, and after the tree of run 019 only
# 27 endpoints failed, of which the bound repaired one, so repair worked on
# all of them again. In run 023's first placement 451 endpoints failed at
# the tree stage, and repair at every one of them ran 1,850 iterations in
# 20 minutes without moving the worst slack (-198 ps), so the bound is 10%.
export TNS_END_PERCENT = 10
export SKIP_LAST_GASP  = 1
