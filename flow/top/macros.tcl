# Macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# List the instances of a master, in name order
proc instances_of {pattern} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# Give an instance's width and height in um
proc master_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Round down onto the Metal2 and Metal3 track pitches, so that macro pins meet tracks
proc on_tracks {x y} {
  return [list [expr {floor($x / 0.48) * 0.48}] [expr {floor($y / 0.42) * 0.42}]]
}

# Stack the lanes in the west column from the north, behind the 40 um sample
# strip, with channels of eight rows between them
set sample_strip 40.0
set lanes [instances_of trk_lane]
lassign [master_size [lindex $lanes 0]] lane_width lane_height
set column_height [expr {[llength $lanes] * $lane_height + ([llength $lanes] - 1) * $lane_channel}]
if {$column_height > $core_y1 - $core_y0} {
  fail [format "%d lanes need %.1f um of column, the core has %.1f" [llength $lanes] $column_height [expr {$core_y1 - $core_y0}]]
}
set index 0
foreach lane $lanes {
  set top [expr {$core_y1 - $index * ($lane_height + $lane_channel)}]
  set location [on_tracks [expr {$core_x0 + $sample_strip}] [expr {$top - $lane_height}]]
  place_macro -macro_name $lane -location $location -orientation R0 -exact
  puts "lane $lane at $location"
  incr index
}
set lane_column_east [expr {$core_x0 + $sample_strip + $lane_width}]

# Stack the SRAMs at R0 against the core's east edge, with their pins facing
# south into 90 um channels. The track-state and history SRAMs are at the north,
# where the scheduler and the predictor sit in their channels, and the
# measurement FIFO is at the south.
set sram_channel 90.0
set state_srams {}
set history_srams [instances_of RM_IHPSG13_1P_256x48*]
set fifo_srams {}
foreach name [instances_of RM_IHPSG13_1P_256x64*] {
  if {[string match -nocase *meas* $name]} {
    lappend fifo_srams $name
  } else {
    lappend state_srams $name
  }
}
set srams [concat $state_srams $history_srams $fifo_srams]
if {[llength $state_srams] != 3 || [llength $history_srams] != 2 || [llength $fifo_srams] != 2} {
  fail "expected 3 track-state, 2 history and 2 FIFO SRAMs, found $state_srams / $history_srams / $fifo_srams"
}
set top $core_y1
foreach sram $srams {
  lassign [master_size $sram] sram_width sram_height
  set location [on_tracks [expr {$core_x1 - $sram_width}] [expr {$top - $sram_height}]]
  place_macro -macro_name $sram -location $location -orientation R0 -exact
  puts "SRAM $sram at $location"
  set top [expr {$top - $sram_height - $sram_channel}]
}
set sram_column_west [expr {$core_x1 - [lindex [master_size [lindex $state_srams 0]] 0]}]
puts [format "centre strip %.1f um wide" [expr {$sram_column_west - $lane_column_east}]]

# Fix the macros and cut the rows under them, with a keep-out of one row
# above and below and ten sites at the sides
foreach name [concat $lanes $srams] {
  [$block findInst $name] setPlacementStatus LOCKED
}
set keepout_x 4.8
set keepout_y 3.78
cut_rows -halo_width_x $keepout_x -halo_width_y $keepout_y

# Keep logic out of the lane channels, which carry the east-west wires of the
# column. The blockages are soft, so that repair buffers may still go there.
foreach lane [lrange $lanes 0 end-1] {
  set box [[$block findInst $lane] getBBox]
  set y1 [expr {[$box yMin] / double($dbu)}]
  set y0 [expr {$y1 - $lane_channel}]
  create_blockage -region [list [expr {$core_x0 + $sample_strip}] $y0 $lane_column_east $y1] -soft
}
