# Chip hold repair in scan shift

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/kit.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/common/timing.tcl
source $flow_dir/top/corners.tcl
set results $::env(RESULTS)
set lane_views $::env(LANE_VIEWS)

# Read the chip behind its tree with the shift constraints
read_db $results/4_1_clock.odb
read_chip_corners $lane_views
read_sdc_after_tree $::env(SHIFT_SDC)
set_kit_wires
set_kit_dont_use
set_dont_use {sg13g2_IOPad*}

# Delay the tester's inputs to their first registers. They count from the
# clock pin, and the registers sit about 2.5 ns down the tree at the slow
# corner. Their minimum delay is lowered by 0.5 ns in this session alone, a
# reserve from the first routed chips, whose extraction showed these paths
# later than sign-off did.
set tester_inputs [delete_from_list [all_inputs] [get_ports {clk samp_clk spi_sclk scan_en scan_mode}]]
set_input_delay -clock scan_clk -min -0.5 $tester_inputs

# Time the scan enable's edges against the scan clock too. Its hold delay
# after the pad comes in the ECO stage, four sg13g2_dlygate4sd3_1 of about
# 0.95 ns at the fast corner, and stands in here as the port's minimum delay.
# The registers of samp_clk and spi_sclk are clocked through their clock
# muxes, up to 0.6 ns after the core clock's, and the four cells alone left
# them 0.048 ns short.
unset_case_analysis [get_ports scan_en]
set_input_delay -clock scan_clk -min 0.9 [get_ports scan_en]

# Keep the sample bus at its sign-off delay of 0 ns. Functional mode inherits
# these cells, and at -0.5 ns they took 4 ns of the bus's setup budget, while
# this session's view of the bus agreed with sign-off within 0.05 ns.
set_input_delay -clock scan_clk -min 0.0 [get_ports {samp_i[*] samp_q[*] samp_ovf}]
estimate_parasitics -placement
report_worst_slack -min -digits 3
set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin 0.1

# Keep the new delay cells through the later repairs, which time these ports
# in functional mode with the same extra load and would take them out again
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![dict exists $before [$inst getName]]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
puts "shift hold cells kept: $kept"
detailed_placement
global_connect

# Report shift hold
estimate_parasitics -placement
tee -quiet -file $results/reports/4_clock.hold_shift.rpt {report_checks -path_delay min -group_path_count 20 -digits 3}
report_worst_slack -min -digits 3
check_supplies {VDD VSS}
check_legal

write_db $results/4_clock.odb
write_def $results/4_clock.def
