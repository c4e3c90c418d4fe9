# Lane routing

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/kit.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/common/timing.tcl
set results $::env(RESULTS)
set_thread_count $::env(THREADS)

# Read the clock tree stage at the slow and fast corners, so that hold is
# repaired where it is tightest
read_db $results/4_clock.odb
define_corners slow_1p08V_125C fast_1p32V_m40C
foreach corner {slow_1p08V_125C fast_1p32V_m40C} {
  set cells [dict get $corner_views $corner cells]
  read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_$cells.lib
}
set ::clock_tree_built 1
read_sdc_strict $::env(SDC)
set_kit_wires
set_kit_dont_use
set_propagated_clock [all_clocks]

# Give every port a buffer of its own. buffer_ports leaves out the scan enable
# because it is held by case analysis, so that one is buffered by hand.
buffer_ports -inputs -outputs
insert_buffer -net scan_en -buffer_cell sg13g2_buf_2 -buffer_name scan_en_port -net_name scan_en_port
detailed_placement
global_connect

# Keep part of each layer back for the detailed router. Metal2 carries most pin
# access under the dense rows, so it keeps the most.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Route globally
file mkdir $results/reports
global_route -congestion_iterations 100 -congestion_report_file $results/reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing $results 5_1_global_route

# Repair on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.05
detailed_placement
global_route -end_incremental
global_connect
estimate_parasitics -global_routing
report_stage_timing $results 5_1_repaired

# Protect long nets with diodes while the routes are still global
repair_antennas sg13g2_antennanp -ratio_margin 10
check_legal

write_db $results/5_1_global_route.odb
write_def $results/5_1_global_route.def

# Fill the rows ahead of detailed routing. Decap cells break Metal1 spacing in
# this kit, so only plain fill is placed.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

# Route in detail
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
  -output_drc $results/reports/5_route_drc.rpt -verbose 1

# Count what is left
set antennas [check_antennas -report_file $results/reports/5_route_antenna.rpt]
puts "antenna violations: $antennas"
check_supplies {VDD VSS}
check_legal

write_db $results/5_route.odb
write_def $results/5_route.def
