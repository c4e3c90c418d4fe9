# Flat chip timing

source [file join [file dirname [info script]] flat_design.tcl]
set mode $::env(MODE)
set report $::env(REPORT)

# Write the worst setup and hold paths
report_checks -path_delay max -format full_clock_expanded -digits 3 > $report
report_checks -path_delay min -format full_clock_expanded -digits 3 >> $report
report_checks -path_delay max -group_path_count 20 -format end -digits 3 >> $report
report_checks -path_delay min -group_path_count 20 -format end -digits 3 >> $report

report_checks -path_delay max -format short
report_checks -path_delay min -format short

set setup [worst_slack -max]
set hold [worst_slack -min]
set line [format "flat timing %s %s: setup %.3f ns, hold %.3f ns (%s parasitics, %s clocks)" \
  $mode $corner $setup $hold $::env(PARASITICS) $::env(CLOCKS)]
puts $line
puts "paths: $report"
if {$setup < 0 || $hold < 0} {
  puts "FAIL: $line"
  exit 1
}
