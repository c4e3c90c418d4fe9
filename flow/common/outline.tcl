# Chip outline

# The core must hold every level's cells at 56% on the routed chip, so the
# synthesized area gets 15% for clock trees and repair on top
set outline_utilization 0.56
set outline_growth 0.15

# Sizes go in steps of 30.24 um, a whole number of 3.78 um rows and of 0.48 um
# sites. The core edge sits 12 steps inside the die edge, the first step past
# the 361 um of seal ring, bond pad, pad cell and core ring.
set outline_step 30.24
set core_margin 362.88
set row_height 3.78
set site_width 0.48
set lane_channel [expr {8 * $row_height}]

# Sum the block's standard cells, and what their scan twins add
proc block_cell_area {} {
  global scan_twins
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set scan_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} {
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    if {[dict exists $scan_twins [$master getName]]} {
      set twin [$db findMaster [dict get $scan_twins [$master getName]]]
      set scan_area [expr {$scan_area + [$twin getWidth] * [$twin getHeight] / double($dbu * $dbu) - $area}]
    }
  }
  return [list $cell_area $scan_area]
}

# Give the side of the square core for all cells and the SRAMs, in whole steps
proc chip_core_side {cell_area sram_area} {
  global outline_utilization outline_growth outline_step
  set area [expr {($cell_area * (1 + $outline_growth) + $sram_area) / $outline_utilization}]
  return [expr {ceil(sqrt($area) / $outline_step - 1e-6) * $outline_step}]
}

# Give the lane height in whole rows, so that the lanes and the channels
# between them fill the core height
proc stacked_lane_height {core_side lanes} {
  global row_height lane_channel
  set height [expr {($core_side - ($lanes - 1) * $lane_channel) / $lanes}]
  return [expr {floor($height / $row_height + 1e-6) * $row_height}]
}
