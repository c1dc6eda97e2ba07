# ------------------------------------------------------------------------------
# global_route.tcl : the top's global routing and repair stage
# ------------------------------------------------------------------------------

# The stock stage ends with an incremental route for power recovery that
# stops on any overflow, and the top keeps some beside the DFI pins and in
# the west ring strip (run 020), so the top runs its own stage. It writes
# the same results.
utl::set_metrics_stage "globalroute__{}"
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
load_design 4_cts.odb 4_cts.sdc

# Routing
source $::env(TOP_FLOW)/grt_layers.tcl
pin_access
global_route -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt

# Repair
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Worst paths before repair
estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded \
  -fields {cap slew fanout input_pin} -digits 1 > $::env(REPORTS_DIR)/5_grt_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 3 -format full_clock_expanded \
  -fields {cap slew fanout input_pin} -digits 1 > $::env(REPORTS_DIR)/5_grt_hold.rpt
report_checks -path_delay max -corner slow -group_path_count 2000 -endpoint_path_count 1 \
  -format end -digits 1 > $::env(REPORTS_DIR)/5_grt_setup_ends.rpt
report_checks -path_delay min -corner fast -group_path_count 2000 -endpoint_path_count 1 \
  -format end -digits 1 > $::env(REPORTS_DIR)/5_grt_hold_ends.rpt

source $::env(TOP_FLOW)/grt_repair.tcl

# The block pins' clock taps are retuned on the repaired routes; repair
# ahead of the retune, since after its incremental routes repair_design
# stopped on EST-0104 (run 024).
source $::env(TOP_FLOW)/clock_retune.tcl
estimate_parasitics -global_routing
puts "after the clock retune"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Results
write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
