# Extracted timing at each corner in the functional mode. The stock report reads
# the SPEF once for all corners, which leaves the fast corner's hold off, so it is
# read again for each.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set report $::env(REPORTS_DIR)/6_final_timing.rpt
set channel [open $report w]
foreach corner $::env(CORNERS) {
  puts $channel "$corner setup wns [format %.1f [sta::worst_slack -max -scene $corner]] ps"
  puts $channel "$corner setup tns [format %.1f [sta::total_negative_slack -max -scene $corner]] ps"
  puts $channel "$corner hold wns [format %.1f [sta::worst_slack -min -scene $corner]] ps"
  puts $channel "$corner hold tns [format %.1f [sta::total_negative_slack -min -scene $corner]] ps"
}
close $channel

report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} \
  -format full_clock_expanded > $::env(REPORTS_DIR)/6_final_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew cap fanout} \
  -format full_clock_expanded > $::env(REPORTS_DIR)/6_final_hold.rpt
report_clock_skew > $::env(REPORTS_DIR)/6_final_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/6_final_electrical.rpt
utl::info FLW 970 "Final timing written to $report"
