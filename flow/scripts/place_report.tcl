# ------------------------------------------------------------------------------
# place_report.tcl : setup slack after detailed placement
# ------------------------------------------------------------------------------

# Slow corner, with the SDC's derates and uncertainty. Clocks are ideal here.
estimate_parasitics -placement

set report [open $::env(REPORTS_DIR)/3_place_timing.rpt w]
set worst  [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0]
puts $report "wns [format %.1f [worst_slack -max]] ps"
puts $report "tns [format %.1f [total_negative_slack -max]] ps"
if { $worst != "" } {
  puts $report "worst path"
  puts $report "  startpoint [get_full_name [get_property $worst startpoint]]"
  puts $report "  endpoint   [get_full_name [get_property $worst endpoint]]"
}
close $report

report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $::env(REPORTS_DIR)/3_place_worst.rpt
report_tns
report_wns
