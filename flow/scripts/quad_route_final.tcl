# Final timing with the extracted parasitics read for each corner

# The stock report reads the SPEF once, which leaves the fast corner's hold a
# few ps off. Each corner gets it here, and the figures are given again.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set report $::env(REPORTS_DIR)/6_final_timing.rpt
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 1 >> $report
report_clock_skew -scenes slow -digits 1 >> $report
report_clock_skew -scenes fast -digits 1 >> $report
report_clock_latency -scenes slow -digits 1 >> $report
report_design_area >> $report
puts [exec head -4 $report]
