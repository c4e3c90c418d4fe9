# Lane floorplan

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/kit.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/common/outline.tcl
set results $::env(RESULTS)

# Read the netlist and constraints
read_kit_lef 0
read_kit_liberty slow_1p08V_125C 0
read_verilog $::env(NETLIST)
link_design trk_lane
read_sdc_strict $::env(SDC)
set_kit_dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the lane's cells with what the scan twins add
lassign [block_cell_area] cell_area scan_area
set lane_area [expr {$cell_area + $scan_area}]

# Size the chip core as the top floorplan will. The lane is built before the top
# is synthesized against its views, so the top's own cells with their scan twins
# and the SRAMs are typed in from a synthesis of the top with three lanes. The
# top floorplan stops if its own count gives another core.
set lanes 3
set top_area 459076
set sram_area 607602
set chip_core [chip_core_side [expr {$top_area + $lanes * $lane_area}] $sram_area]

# Stack the lanes and their channels in the chip core height, and size the lane
# core at 65%, so that the clock tree and repair leave the lane under 70%
set utilization 0.65
set lane_height [stacked_lane_height $chip_core $lanes]
set margin_x [expr {10 * $site_width}]
set margin_y $row_height
set core_height [expr {$lane_height - 2 * $margin_y}]
set sites [expr {int(ceil($lane_area / $utilization / $core_height / $site_width))}]
set lane_width [expr {($sites + 20) * $site_width}]
puts [format "chip core %.2f um for %d lanes, top %.0f um2, SRAMs %.0f um2" $chip_core $lanes $top_area $sram_area]
puts [format "lane outline: cells %.0f um2, scan %.0f um2, %.2f x %.2f um, %.1f%% of the core" \
  $cell_area $scan_area $lane_width $lane_height \
  [expr {100 * $lane_area / ($core_height * $sites * $site_width)}]]

# Record the lane's area for the top floorplan's check
set record [open $results/trk_lane_area.tcl w]
puts $record "set lane_area $lane_area"
close $record

# Make the rows and tracks
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $lane_width $lane_height] \
  -core_area [list $margin_x $margin_y [expr {$lane_width - $margin_x}] [expr {$lane_height - $margin_y}]]
make_kit_tracks
set_kit_wires

source $flow_dir/lane/pins.tcl

# Put the root clock gate, the one on the clk port, in the middle of the lane
# where its tree starts. Gates behind it are left to the placer.
set clock_net [[$block findBTerm clk] getNet]
set gates {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gates [$iterm getInst]
  }
}
if {[llength $gates] != 1} {
  fail "expected one clock gate on the clk port, found [llength $gates]"
}
set gate [lindex $gates 0]
set row_index [expr {[llength [$block getRows]] / 2}]
set row [lindex [$block getRows] $row_index]
set gate_x [expr {round(($lane_width / 2) / $site_width) * $site_width}]
set gate_y [expr {[lindex [$row getOrigin] 1] / double($dbu)}]
place_inst -name [$gate getName] -location [list $gate_x $gate_y] -orientation [$row getOrient] -status FIRM
puts "clock gate [$gate getName] at $gate_x $gate_y"

# Swap the flops for their scan twins
set swapped [scan_swap_flops [core_net scan_en]]
puts "scan flops: $swapped"

source $flow_dir/lane/pdn.tcl

write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
