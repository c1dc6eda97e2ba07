# ------------------------------------------------------------------------------
# grt_repair.tcl : the top's repair on global-routing parasitics
# ------------------------------------------------------------------------------

# The stock step's repair_design buffers long nets along their global
# routes, and at the top those run over the partitions, where there are no
# rows: in run 019 nineteen such buffers on 32 nets stood more than the
# legaliser's default reach (100 rows) from any row, and the stage stopped
# (DPL-0036). A legaliser call with a reach of 120 um after repair_design
# did not help: the failing legalisation reported the default reach, so it
# came from within repair_design, whose own legalisation keeps the default
# reach; the round below legalises once more with a wide reach.
#
# Repair reads new and changed nets as straight wires until they are routed
# again, and at the top a straight wire can cross a partition that the
# route goes round. In run 019 one round of setup repair read -19.9 ps, and
# the same database read -237.1 ps once legalised and routed. Repair
# therefore runs in rounds, each ending with legalisation, the incremental
# route and fresh parasitics, and the stage keeps the last.

# repair_design runs first in each round, as in the stock stage: in run 024
# the long wires of the reset and ring paths reached 689 ps of slew on
# their global routes, and a session without it left them so. It stopped
# on EST-0104 (inconsistent parasitics state) when it followed the clock
# retune's incremental routes, and ran when it came first, so the stage
# (global_route.tcl) repairs before the retune. The resizer routes the nets
# it changes itself; the incremental route after it takes the nets that
# legalisation moves. The legaliser may move a buffer up to 1,500 sites
# and 400 rows, so that one placed over a partition reaches a row (run
# 019, DPL-0036).
#
# Each repair is legalised before the next one starts, and the hold repair
# follows a new global route of the whole block. Hold repair legalises by
# itself at the default reach, and every buffer it adds makes the router
# pass over its whole grid again (updateDirtyRoutes), a pass that grows
# slower with each incremental route that the session has made. In run 035
# it followed repair_design and setup repair in the routing session and
# reported no iteration after its first in 40 minutes. On that database,
# its legalisation stopped on 164 of repair_design's buffers over the
# partitions (DPL-0036), and after a new global route it worked through
# 27 endpoints a minute.
# The west channel's drivers are not moved beside the spine here, as they
# are at placement and in the tree stage (west_spine.tcl): repair_design
# puts its buffers along the global routes, and a buffer moved off its
# route lengthens its chain's wires. In run 037's first global routing the
# move took 329 of them, and setup read -2,274.4 ps after legalising
# against -1,371.0 ps before repair; the moves' share was not measured.
proc repair_legalise { report } {
  global_route -start_incremental
  detailed_placement -max_displacement {1500 400}
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/$report.rpt
  estimate_parasitics -global_routing
}

proc repair_round { round hold } {
  estimate_parasitics -global_routing
  repair_design_helper
  repair_legalise congestion_repair_design_$round
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) \
    -repair_tns $::env(TNS_END_PERCENT) -skip_last_gasp
  if { $hold } {
    detailed_placement -max_displacement {1500 400}
    global_route -congestion_iterations 30 -allow_congestion \
      -congestion_report_file $::env(REPORTS_DIR)/congestion_repair_setup_$round.rpt
    estimate_parasitics -global_routing
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 10
  }
  repair_legalise congestion_repair_$round
  puts "repair round $round"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

estimate_parasitics -global_routing
puts "before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Setup in every round, and hold in the last. In run 020 the top read
# -368.1 ps at 865 endpoints before repair, and the first round had not
# passed its first ten moves after eight minutes, so runs 020, 021 and 024
# went on without repair. One round is the default since run 025.
for {set round 1} {$round <= $::env(TOP_GRT_REPAIR_ROUNDS)} {incr round} {
  repair_round $round [expr {$round == $::env(TOP_GRT_REPAIR_ROUNDS)}]
}

check_placement -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
