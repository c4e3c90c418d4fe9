# Timing reports

# Write the worst endpoints and paths of a stage, and print the totals
proc report_stage_timing {results stage} {
  file mkdir $results/reports
  set report $results/reports/$stage.timing.rpt
  tee -quiet -file $report {report_checks -path_delay max -group_path_count 100 -format end -digits 3}
  tee -quiet -append -file $report {report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3}
  tee -quiet -append -file $report {report_checks -path_delay min -group_path_count 5 -digits 3}
  tee -quiet -append -file $report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  report_worst_slack -max -digits 3
  report_tns -digits 3
  report_design_area
  puts "timing report: $report"
}
