# Lane floorplan

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/kit.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/common/scan.tcl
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

# Sum the cell area, with what the scan twins add
set cell_area 0.0
set scan_area 0.0
set db [ord::get_db]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {[dict exists $scan_twins [$master getName]]} {
    set twin [$db findMaster [dict get $scan_twins [$master getName]]]
    set scan_area [expr {$scan_area + [$twin getWidth] * [$twin getHeight] / double($dbu * $dbu) - $area}]
  }
}

# Size the outline at 65% of the core, so that the clock tree and repair leave
# the lane under 70%. The height of 120 rows stacks four lanes and three 30 um
# channels in the top's core, so a larger lane grows wider, never taller.
set utilization 0.65
set site_width 0.48
set row_height 3.78
set lane_height [expr {120 * $row_height}]
set margin_x [expr {10 * $site_width}]
set margin_y $row_height
set core_height [expr {$lane_height - 2 * $margin_y}]
set sites [expr {int(ceil(($cell_area + $scan_area) / $utilization / $core_height / $site_width))}]
set lane_width [expr {($sites + 20) * $site_width}]
puts [format "lane outline: cells %.0f um2, scan %.0f um2, %.2f x %.2f um, %.1f%% of the core" \
  $cell_area $scan_area $lane_width $lane_height \
  [expr {100 * ($cell_area + $scan_area) / ($core_height * $sites * $site_width)}]]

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
