# Lane final database and routed timing

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/kit.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/common/timing.tcl
set results $::env(RESULTS)
set_thread_count $::env(THREADS)

# Read the routed stage at every corner
read_db $results/5_route.odb
define_corners {*}[dict keys $corner_views]
foreach corner [dict keys $corner_views] {
  set cells [dict get $corner_views $corner cells]
  read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_$cells.lib
}
set ::clock_tree_built 1
read_sdc_strict $::env(SDC)
set_kit_wires
set_propagated_clock [all_clocks]

# Count the router's remaining violations afresh
detailed_route -check_only -output_drc $results/reports/6_final_drc.rpt
set antennas [check_antennas -report_file $results/reports/6_final_antenna.rpt]
puts "antenna violations: $antennas"
check_supplies {VDD VSS}
check_legal

# Write the final views before extraction, which drops the router's patches
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/trk_lane_final.v

# Extract the routed wires once, and time every corner on them
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/trk_lane.spef
read_spef $results/trk_lane.spef

# Report the routed lane
report_stage_timing $results 6_final
set report $results/reports/6_final.corners.rpt
tee -quiet -file $report {puts "worst slack by corner"}
foreach corner [dict keys $corner_views] {
  tee -append -file $report [list puts "corner $corner"]
  tee -append -file $report [list report_checks -path_delay min_max -corner $corner -format slack_only -digits 3]
}
tee -append -file $report {report_clock_skew -digits 3}
puts "corner report: $report"
