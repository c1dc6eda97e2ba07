# ------------------------------------------------------------------------------
# cts_repair.tcl : constraints, macro clock taps and repair after the tree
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
# Flow-only exception
# ------------------------------------------------------------------------------

# The flow leaves scan_en free so that shift paths get hold repair. Shift
# runs at 100 MHz, so scan_en has no setup to repair at the functional
# period. Sign-off holds scan_en by case analysis and never reads this line.
set_false_path -setup -from [get_ports scan_en]

# ------------------------------------------------------------------------------
# Macro clock pins
# ------------------------------------------------------------------------------

report_worst_slack -max -digits 1
if { [llength $::macro_clock_pins] } {
  source $::env(FLOW_SCRIPTS)/macro_clock.tcl
}

# ------------------------------------------------------------------------------
# Setup and hold repair
# ------------------------------------------------------------------------------

# Scan flops came in after synthesis, so the resizer may size them now. The
# HB delay cells stay barred with every *xp* cell, as the platform has them
# to ease congestion.
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells SDFH*]

repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
