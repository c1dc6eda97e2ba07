# ------------------------------------------------------------------------------
# cts_repair.tcl : constraints, block clock taps and repair at the top
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Constraints on the built tree
# ------------------------------------------------------------------------------

# Port delays count from the registers' mean clock arrival once
# clock_tree_built is set, so the SDC is read again here.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Block clock pins
# ------------------------------------------------------------------------------

report_worst_slack -max -digits 1
source $::env(TOP_FLOW)/block_clock.tcl

# ------------------------------------------------------------------------------
# Setup and hold repair
# ------------------------------------------------------------------------------

# The HB delay cells, barred by the platform with every *xp* cell, are
# freed for hold repair as in the partitions.
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells SDFH*]
unset_dont_use [get_lib_cells HB*]

repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
