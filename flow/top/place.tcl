# Chip global placement

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/kit.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/common/scan.tcl
set results $::env(RESULTS)
set lane_views $::env(LANE_VIEWS)

# Read the last stage
read_db $results/1_floorplan.odb
read_kit_liberty slow_1p08V_125C 1
read_liberty $lane_views/trk_lane_slow_1p08V_125C.lib
read_sdc_strict $::env(SDC)
set_kit_wires
set_kit_dont_use
set_dont_use {sg13g2_IOPad*}

# Place once by wire length alone, to find each flop's neighbourhood
global_placement -density 0.65 -skip_io

# Stitch the chains by location, through the lanes
source $flow_dir/top/scan_stitch.tcl
global_connect

# Place again with the chains, timing-driven
global_placement -incremental -timing_driven -routability_driven -density 0.65 -skip_io
detailed_placement
global_connect

# Stop on open constraints, open supplies and illegal places
check_constraints
check_supplies {VDD VSS}
check_legal
report_design_area

write_db $results/2_place_global.odb
write_def $results/2_place_global.def
