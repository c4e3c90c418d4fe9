# Lane abstract and timing views

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/kit.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/common/extract.tcl
set results $::env(RESULTS)
set corner $::env(CORNER)

# Drop the driving cells from the constraints, because the timing model would
# count the clock port's driver into every arc. Drop the derates too, so that
# the view holds plain delays and the top derates the lane like any other cell.
set source [open $::env(SDC)]
set view_sdc $results/abstract_$corner.sdc
set sink [open $view_sdc w]
foreach line [split [read $source] "\n"] {
  if {![regexp {^\s*(set_driving_cell|set_timing_derate)\M} $line]} {
    puts $sink $line
  }
}
close $source
close $sink

# Time the routed lane on wires extracted as the sign-off extracts them, one
# corner in this session. The router's own extraction (trk_lane.spef) holds
# the database's cut resistances and one capacitance for every corner, and
# gave the slow view a clock tree 0.05 ns earlier than the sign-off's
# parasitics give the lane.
read_db $results/6_final.odb
read_kit_liberty $corner 0
read_sdc_strict $view_sdc
set_kit_wires
set_propagated_clock [all_clocks]
extract_signoff_copies $results/abstract_$corner [list $corner] 0 [dict create]
read_spef $results/abstract_$corner.$corner.spef

write_timing_model -library_name trk_lane_$corner $results/trk_lane_$corner.lib
puts "timing view: $results/trk_lane_$corner.lib"

# Write the abstract once, with every used layer blocked over the lane
if {$corner eq "slow_1p08V_125C"} {
  write_abstract_lef -bloat_occupied_layers $results/trk_lane.lef
  puts "abstract: $results/trk_lane.lef"
}
