# ------------------------------------------------------------------------------
# place_repair.tcl : setup repair of the top after detailed placement
# ------------------------------------------------------------------------------

# The partitions' repair with its iteration count capped. At the top, 27,000
# endpoints miss the 30 ps margin after legalisation, and repairing all of
# them ran at about 1.4 iterations a second, so only the worst path is
# driven here.
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells SDFH*]

# ------------------------------------------------------------------------------
# Setup repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup -setup_margin 30 -repair_tns 0 -max_iterations 800 -verbose

# Drivers of the west edge channel's eastbound nets go beside the spine
# (west_spine.tcl).
source [file join [file dirname [info script]] west_spine.tcl]
west_spine_drivers

# Rebuffered cells on long wires can stand over a partition, so they get the
# stage's own reach: in run 024 three of them failed at the default one
# (DPL-0036).
detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
optimize_mirroring
check_placement -verbose

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

# Only the figures are written here. The shared report reads the worst path's
# startpoint, and OpenSTA crashed there (signal 11 in PathExpanded) when that
# path ended on a partition's scan_en pin, which lost the placed database.
estimate_parasitics -placement
set report [open $::env(REPORTS_DIR)/3_place_timing.rpt w]
puts $report "wns [format %.1f [worst_slack -max]] ps"
puts $report "tns [format %.1f [total_negative_slack -max]] ps"
close $report
