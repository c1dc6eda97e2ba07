# ------------------------------------------------------------------------------
# grt_repair.tcl : second hold pass on the global routes
# ------------------------------------------------------------------------------

# The flow's repair after global routing keeps a setup margin of 20 ps, and
# on a partition's input-port registers, whose hold and setup share one
# window, it stopped with hold missed (RSZ-0064): -12.4 ps on the bank's
# fill_data_q at global routing in run 012, with +36 ps of setup on the same
# path. This pass may spend setup down to zero, with the hold margin that
# GRT_HOLD_MARGIN gives (ps), which covers the step from global routes to
# extracted wires. The new buffers are legalised and routed globally at
# once, so detailed routing takes them up like every other cell.

set hold_margin [expr { [info exists ::env(GRT_HOLD_MARGIN)] ? $::env(GRT_HOLD_MARGIN) : 8 }]

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

global_route -start_incremental
repair_timing -hold -setup_margin 0 -hold_margin $hold_margin -verbose
detailed_placement
check_placement -verbose
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold_pass.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
