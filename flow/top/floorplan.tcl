# Chip floorplan

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/kit.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/common/scan.tcl
set results $::env(RESULTS)
set lane_views $::env(LANE_VIEWS)

# Read the netlist, with the lanes as macros
read_kit_lef 1
read_lef $lane_views/trk_lane.lef
read_kit_liberty slow_1p08V_125C 1
read_liberty $lane_views/trk_lane_slow_1p08V_125C.lib
read_verilog $::env(NETLIST)
link_design elbe_trk
read_sdc_strict $::env(SDC)
set_kit_dont_use
set_dont_use {sg13g2_IOPad*}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the top's own cells, what their scan twins add, and the SRAMs
set cell_area 0.0
set scan_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  } elseif {[string match RM_IHPSG13_* [$master getName]]} {
    set sram_area [expr {$sram_area + $area}]
  }
  if {[dict exists $scan_twins [$master getName]]} {
    set twin [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
    set scan_area [expr {$scan_area + [$twin getWidth] * [$twin getHeight] / double($dbu * $dbu) - $area}]
  }
}

# Size the die for 56% utilization. The core margin and size are multiples of
# 30.24 um, a whole number of rows and of sites, so that rows, sites and tracks
# line up across the die.
set die_size 2630.88
set core_margin 362.88
set core_size [expr {$die_size - 2 * $core_margin}]

# Make the rows and tracks
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_size $die_size] \
  -core_area [list $core_margin $core_margin [expr {$die_size - $core_margin}] [expr {$die_size - $core_margin}]]
make_kit_tracks
set_kit_wires
puts [format "chip outline: top cells %.0f um2, scan %.0f um2, SRAMs %.0f um2, core %.2f um square (%.0f um2)" \
  $cell_area $scan_area $sram_area $core_size [expr {$core_size * $core_size}]]

source $flow_dir/top/pads.tcl
source $flow_dir/top/macros.tcl

# Swap the top's own flops for their scan twins
set swapped [scan_swap_flops [core_net scan_en]]
puts "scan flops: $swapped"

source $flow_dir/top/pdn.tcl

write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
