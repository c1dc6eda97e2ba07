# ------------------------------------------------------------------------------
# backend.mk : clock tree, routing and finishing settings
# ------------------------------------------------------------------------------

# A level's backend.mk includes its config.mk, sets SLOW_MACRO_LIBS and
# FAST_MACRO_LIBS and then this file. Keeping these settings out of config.mk
# leaves the stamps of synthesis and placement untouched.

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

# Repair sees setup at SS and hold at FF in one session. The SRAMs have one
# typical view, which serves both corners.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLOW_MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(FAST_MACRO_LIBS)

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Port budgets follow the built tree, so the SDC is read again in
# POST_CTS_TCL and timing is repaired there, not by the stock step.
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/cts_prepare.tcl
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC               = $(SDC_FILE)

export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_CLUSTER_SIZE       = 24
export CTS_CLUSTER_DIAMETER   = 30

# ------------------------------------------------------------------------------
# Repair margins
# ------------------------------------------------------------------------------

# Hold inside a block reads a few ps worse in flat timing than alone, and
# the setup margin covers the step from estimated to extracted wires. A hold
# margin of 12 ps needed a buffer on nearly every scan link of the bank and
# stopped at the resizer's buffer limit (RSZ-0060).
export SETUP_SLACK_MARGIN     = 20
export HOLD_SLACK_MARGIN      = 5
export TNS_END_PERCENT        = 100

# ------------------------------------------------------------------------------
# Routing and finishing
# ------------------------------------------------------------------------------

export SKIP_REPORT_METRICS    = 1

# A second hold pass after global routing, at zero setup margin.
export POST_GLOBAL_ROUTE_TCL  = $(FLOW_SCRIPTS)/grt_repair.tcl
export GRT_HOLD_MARGIN        = 8
