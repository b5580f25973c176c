# SLACK, SKEW AND LATENCY AT EACH CORNER
set report $::env(REPORTS_DIR)/$::env(CORNER_REPORT)
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns -max >> $report
report_tns -min >> $report
foreach corner {slow fast} {
  set heading [open $report a]
  puts $heading "\n== $corner"
  close $heading
  report_checks -path_delay max -corner $corner -group_path_count 5 -format end >> $report
  report_checks -path_delay min -corner $corner -group_path_count 5 -format end >> $report
  report_clock_skew -setup -corner $corner >> $report
  report_clock_skew -hold -corner $corner >> $report
  report_clock_latency -corner $corner >> $report
}
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -corner fast -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
