# ------------------------------------------------------------------------------
# eco.tcl : hold repair on the routed database, from extracted parasitics
# ------------------------------------------------------------------------------

# Not part of the flow yet. It is meant for the final stage, between the
# flow's 6_1_fill and 6_report steps, rewriting 6_1_fill.odb in place. In
# its one trial (run 012, on the bank database of run 011) the repair added
# 313 hold buffers, but the incremental detailed routing then reported
# 216,630 violations at 30% of its first iteration and was stopped after 40
# minutes on two threads; the cause is not found.
#
# The port registers of a partition share one window between hold and
# setup, and the step from estimated to extracted wires moves hold by a few
# ps either way, so the last hold misses are found only here. The round:
# extract both corners, and if hold is missed, remove the fillers, lock
# every placed cell, repair hold down to zero setup margin, legalise the
# new buffers, destroy the wires of every net that they touch, finish the
# global routes incrementally, route, and fill again. A database without a
# hold miss is written back unchanged.
#
# ECO_HOLD_MARGIN (ps) is the hold margin of the repair.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

set hold_margin [expr { [info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 3 }]
set block [ord::get_db_block]
set spef  $::env(RESULTS_DIR)/6_eco.spef

# ------------------------------------------------------------------------------
# Constraints and extraction
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
# As in cts_repair.tcl: scan_en has no setup at the functional period.
set_false_path -setup -from [get_ports scan_en]

proc eco_extract { spef } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Worst slack over both corners, in ps.
proc eco_slack { side } {
  return [sta::time_sta_ui [sta::worst_slack_cmd $side]]
}

proc eco_report { when } {
  puts [format "ECO: %s: setup %.1f ps, hold %.1f ps" $when [eco_slack max] [eco_slack min]]
  foreach corner $::env(CORNERS) {
    report_checks -path_delay min -corner $corner -group_path_count 3 -format end -digits 1
  }
}

eco_extract $spef
eco_report "before"

if { [eco_slack min] >= 0.0 } {
  puts "ECO: no hold miss, database unchanged"
  exit
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

set_thread_count $::env(NUM_CORES)
remove_fillers
global_route -start_incremental

# Only the new buffers may move: every placed cell is locked around the
# legalisation and given its own status back afterwards.
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

set_dont_use $::env(DONT_USE_CELLS)
repair_timing -hold -setup_margin 0 -hold_margin $hold_margin -verbose
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The nets of every new cell lose their wires, so that global and detailed
# routing take them up again.
set added 0
set touched [dict create]
foreach inst [$block getInsts] {
  if { [dict exists $before [$inst getName]] } {
    continue
  }
  incr added
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: $added cells added, [dict size $touched] nets rerouted"

global_route -end_incremental
global_connect
# The routing layers are those that the floorplan stored.
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

eco_extract $spef
eco_report "after"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
