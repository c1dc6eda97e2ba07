# ------------------------------------------------------------------------------
# place_repair.tcl : setup repair after detailed placement
# ------------------------------------------------------------------------------

# Scan flops stay out of synthesis, which would map plain registers to them.
# Once the scan swap has put them in, the resizer may size them like any
# other cell.
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells SDFH*]

# ------------------------------------------------------------------------------
# Setup repair
# ------------------------------------------------------------------------------

# Repair aims 30 ps past zero. Clocks are still ideal here, and sign-off
# lets a port register's clock arrive up to 30 ps from the mean.
estimate_parasitics -placement
repair_timing -setup -setup_margin 30 -repair_tns 100 -verbose

detailed_placement
optimize_mirroring
check_placement -verbose

source $::env(FLOW_SCRIPTS)/place_report.tcl
