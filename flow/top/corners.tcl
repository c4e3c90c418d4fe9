# Chip timing corners

# Read every view of the slow corner for setup and of the fast corner for
# hold, lanes included, so that each repair sees both
proc read_chip_corners {lane_views} {
  global platform_dir sram_masters corner_views
  define_corners slow fast
  foreach {corner name} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
    set views [dict get $corner_views $name]
    read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_[dict get $views cells].lib
    foreach master $sram_masters {
      read_liberty -corner $corner $platform_dir/lib/${master}_[dict get $views sram].lib
    }
    read_liberty -corner $corner $platform_dir/lib/sg13g2_io_[dict get $views pads].lib
    read_liberty -corner $corner $lane_views/trk_lane_$name.lib
  }
}

# Read the constraints behind a built tree. The clocks are made anew, so they
# are propagated again.
proc read_sdc_after_tree {file} {
  set ::clock_tree_built 1
  read_sdc_strict $file
  set_propagated_clock [all_clocks]
}
