# Lane clock tree

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/kit.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/common/timing.tcl
set results $::env(RESULTS)

# Read the last stage
read_db $results/3_place.odb
read_kit_liberty slow_1p08V_125C 0
read_sdc_strict $::env(SDC)
set_kit_wires
set_kit_dont_use

# Build the tree behind the clock gate. The kit's fanout limit of 8 binds the
# clock nets too, so the leaf clusters hold 8 sinks at most.
clock_tree_synthesis -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
  -sink_clustering_size 8 -sink_clustering_max_diameter 60 -max_skew 0.15
set_propagated_clock [all_clocks]

# Read the constraints again, so that port delays count from the tree's mean
# arrival at the lane registers
set ::clock_tree_built 1
read_sdc_strict $::env(SDC)

# Repair setup, then hold with a small margin for the top's own skew
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.05
detailed_placement
global_connect

# Report the lane behind its tree
estimate_parasitics -placement
report_clock_skew -digits 3
report_stage_timing $results 4_clock
check_supplies {VDD VSS}
check_legal

write_db $results/4_clock.odb
write_def $results/4_clock.def
write_verilog $results/trk_lane_clock.v
