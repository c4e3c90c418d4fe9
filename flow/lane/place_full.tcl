# Lane placement and repair

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/kit.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/common/timing.tcl
set results $::env(RESULTS)

# Read the last stage
read_db $results/2_place_global.odb
read_kit_liberty slow_1p08V_125C 0
read_sdc_strict $::env(SDC)
set_kit_wires
set_kit_dont_use

# Repair slew, load and fanout, then setup
estimate_parasitics -placement
report_stage_timing $results 2_place_global
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05
detailed_placement
global_connect

# Report the placed lane
estimate_parasitics -placement
report_stage_timing $results 3_place
check_supplies {VDD VSS}
check_legal

write_db $results/3_place.odb
write_def $results/3_place.def
write_verilog $results/trk_lane_placed.v
