# ------------------------------------------------------------------------------
# cts_repair.tcl : top tree stage, cfg_clk delay ahead of repair
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source [file join [file dirname [info script]] cfg_clock.tcl]

# The common stage legalises with the placer's default reach of 500 sites
# and 100 rows. In run 035 its setup repair left a buffer beyond that reach
# from any row, over a partition (DPL-0036), so its legalisation here gets
# the reach of the top's global-routing repair.
rename detailed_placement detailed_placement_default
proc detailed_placement { args } {
  detailed_placement_default -max_displacement {1500 400} {*}$args
}
source $::env(FLOW_SCRIPTS)/cts_repair.tcl

# ------------------------------------------------------------------------------
# Long register clock wires
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] clock_reach.tcl]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
