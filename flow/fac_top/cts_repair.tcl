# ------------------------------------------------------------------------------
# cts_repair.tcl : top tree stage, own clock changes ahead of repair
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::top_flow [file dirname [info script]]
source [file join $::top_flow west_spine.tcl]

# ------------------------------------------------------------------------------
# cfg_clk delay and long register clock wires
# ------------------------------------------------------------------------------

# Both go in between the common stage's balance and block pin taps, which
# move the clk registers, and its repair, which then sees them. In run 035
# the cfg_clk delay came before the balance and aimed 37 ps late, and the
# repeaters came after the repair and left hold at -65.2 ps for the repair
# on global routes. The common stage calls repair_timing_helper once, for
# its first repair, and catches its errors, so a failure here is kept and
# raised once the stage is done.
rename repair_timing_helper repair_timing_helper_default
proc repair_timing_helper { args } {
  set ::top_clock_status done
  if { [catch {
    source [file join $::top_flow cfg_clock.tcl]
    source [file join $::top_flow clock_reach.tcl]
    global_connect
    detailed_placement
    estimate_parasitics -placement
  } message] } {
    set ::top_clock_status $message
    return -code error $message
  }
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  repair_timing_helper_default {*}$args
  # the setup repair's new drivers in the west edge channel go beside the
  # spine before the hold repair (west_spine.tcl)
  west_spine_drivers
  detailed_placement
  estimate_parasitics -placement
}

# detailed_placement keeps the wider reach of cts_prepare.tcl
set ::top_clock_status "not run"
source $::env(FLOW_SCRIPTS)/cts_repair.tcl
if { $::top_clock_status ne "done" } {
  utl::error FLW 986 "CTS: cfg_clk delay and clock repeaters: $::top_clock_status"
}
