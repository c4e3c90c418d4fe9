# Chip routing

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/kit.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/common/timing.tcl
source $flow_dir/top/corners.tcl
source $flow_dir/top/finish.tcl
set results $::env(RESULTS)
set lane_views $::env(LANE_VIEWS)
set_thread_count $::env(ROUTE_THREADS)

# Read the chip behind its tree
read_db $results/4_clock.odb
read_chip_corners $lane_views
read_sdc_after_tree $::env(SDC)
set_kit_wires
set_kit_dont_use
set_dont_use {sg13g2_IOPad*}

# Move the signal ports from TopMetal2 to Metal5 within their bond pads. The
# pads carry their pin on every metal, and signal nets end at Metal5.
set block [ord::get_db_block]
set metal5 [[[ord::get_db] getTech] findLayer Metal5]
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set boxes [lmap box [$bpin getBoxes] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set pin [odb::dbBPin_create $bterm]
    foreach box $boxes {
      odb::dbBox_create $pin $metal5 {*}$box
    }
    $pin setPlacementStatus $status
    incr moved
  }
}
puts "signal ports moved to Metal5: $moved"

# Route globally. Metal2 and Metal3 keep the larger share for the detailed
# router, which spends most of its time in the crowded lower layers.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_report_file $results/reports/5_1_congestion.rpt
estimate_parasitics -global_routing
report_stage_timing $results 5_1_global_route
report_worst_slack -min -digits 3

# Repair on the global routes and route the changed nets again
global_route -start_incremental
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental -congestion_report_file $results/reports/5_1_congestion.rpt
estimate_parasitics -global_routing
report_stage_timing $results 5_1_global_route_repaired
report_worst_slack -min -digits 3

# Repair antennas on the global routes
repair_antennas sg13g2_antennanp -ratio_margin 10
check_antennas -report_file $results/reports/5_1_antenna.rpt

# Fill the rows before detailed routing, so that the router works around the
# fill cells' Metal1. Decap cells are left out because they break rule M1.b.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_legal
check_supplies {VDD VSS}

write_db $results/5_1_grt.odb
write_def $results/5_1_grt.def
write_guides $results/5_1_grt.guide

# Route in detail
detailed_route -output_drc $results/reports/5_2_route.drc -droute_end_iter 64 -verbose 1
global_connect

write_db $results/5_2_route.odb
write_def $results/5_2_route.def

# Time the routed chip from extracted wires
extract_core $results/5_2_route.spef
report_stage_timing $results 5_2_route
report_worst_slack -min -digits 3

# Balance the clock tree on the extracted wires. The tree builder sees
# neither the cuts' resistance nor the sign-off's capacitance, and left the
# branches of the first routed tree spread over 0.26 ns and the lanes 0.19 ns
# before the top's median register, at the slow corner. The 2% of groups
# latest are first brought towards the rest by their branch buffers' size.
# The changed clock nets are routed again with the repairs, and the ECO stage
# balances once more on the result.
source $flow_dir/top/clock_balance.tcl
remove_fillers
global_route -start_incremental
balance_branches $lane_views/trk_lane_slow_1p08V_125C.lib 0.98 4
write_group_lates $lane_views/trk_lane_slow_1p08V_125C.lib $results/reports/5_3_balance.groups.csv

# Repair what the extracted wires show and route the changed nets again.
# The setup margin of 0.25 ns dates from an extraction that read the worst
# path 0.25 ns better than sign-off did, and is kept as a reserve.
repair_timing -setup -setup_margin 0.25
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental
route_with_fill $results 6_route

# Write the routed views and report them. The ECO stage (eco.tcl) makes the
# final views from these.
write_routed_views $results 6_route
report_extracted $results 6_route
