# Layout pictures

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/kit.tcl

read_kit_lef [expr {$::env(LEVEL) eq "top"}]
if {$::env(LEVEL) eq "top"} {
  read_lef $::env(LANE_VIEWS)/trk_lane.lef
}
read_def $::env(DEF)

# Mark the gcells that the global route overfilled, from its congestion report
if {[info exists ::env(CONGESTION)]} {
  set congestion [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] Congestion $::env(CONGESTION)]
}

set draw {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  if {[info exists congestion]} {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Layers/*" visible false
    gui::select_marker_category $congestion
  }
  gui::fit
  if {[info exists ::env(GRID)]} {
    gui::set_display_controls "Nets/Power" visible true
    gui::set_display_controls "Nets/Ground" visible true
  }
  if {[info exists ::env(AREA)]} {
    save_image -resolution $::env(RESOLUTION) -area $::env(AREA) $::env(IMAGE)
  } else {
    save_image -resolution $::env(RESOLUTION) $::env(IMAGE)
  }
}
gui::show $draw false
puts "picture: $::env(IMAGE)"
