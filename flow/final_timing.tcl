# each corner reads the extracted parasitics of its own
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set report $::env(REPORTS_DIR)/6_timing.rpt
report_worst_slack -max > $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
report_checks -path_delay max -format end -group_path_count 20 >> $report
report_checks -path_delay min -format end -group_path_count 20 >> $report
report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew} >> $report
report_checks -path_delay min -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
