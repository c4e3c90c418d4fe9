# Lane pins

# Put the broadcast samples on the west edge, facing the sample strip, and every
# other port on the east edge, facing the centre strip
set west_pins {}
set east_pins {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  if {[string match sample_* $name]} {
    lappend west_pins $name
  } elseif {$name ne "clk"} {
    lappend east_pins $name
  }
}
set_io_pin_constraint -region left:* -pin_names $west_pins
set_io_pin_constraint -region right:* -pin_names $east_pins

# Fix the clock pin at mid-height, level with the clock gate
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set clock_y [expr {round([$die yMax] / 2.0 / $dbu / 0.42) * 0.42}]
place_pin -pin_name clk -layer Metal3 -location [list [expr {[$die xMax] / double($dbu)}] $clock_y] -force_to_die_boundary

# Spread the rest by wire length on Metal3 and Metal5
place_pins -hor_layers {Metal3 Metal5} -ver_layers {Metal2 Metal4} -corner_avoidance 10 -min_distance 2 -min_distance_in_tracks
