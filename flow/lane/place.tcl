# Lane global placement

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/kit.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/common/scan.tcl
set results $::env(RESULTS)

# Read the last stage
read_db $results/1_floorplan.odb
read_kit_liberty slow_1p08V_125C 0
read_sdc_strict $::env(SDC)
set_kit_wires
set_kit_dont_use

# Place once by wire length alone, to find each flop's neighbourhood
global_placement -density 0.75

# Stitch the chains by location
source $flow_dir/lane/scan_stitch.tcl
global_connect

# Place again with the chains, timing-driven
global_placement -incremental -timing_driven -routability_driven -density 0.75
detailed_placement
global_connect

# Stop on open constraints, open supplies and illegal places
check_constraints
check_supplies {VDD VSS}
check_legal
report_design_area

write_db $results/2_place_global.odb
write_def $results/2_place_global.def
