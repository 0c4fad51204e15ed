# Final timing with the extracted parasitics read for each corner
# The stock report reads the SPEF once for all corners, which leaves fast-corner hold a few ps off.
foreach corner { slow fast } {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -scenes slow -path_delay max -group_path_count 5 -fields { slew capacitance } -digits 1
report_checks -scenes fast -path_delay min -group_path_count 5 -digits 1
report_clock_min_period
