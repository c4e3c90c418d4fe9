# Kit views

set platform_dir $::env(PLATFORM_DIR)
set sram_masters {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}

# Liberty names of each corner. The kit's fast SRAM view is characterized at
# -55 C and stands in for the -40 C corner.
set corner_views {
  slow_1p08V_125C {cells slow_1p08V_125C sram slow_1p08V_125C pads slow_1p08V_3p0V_125C}
  typ_1p20V_25C   {cells typ_1p20V_25C   sram typ_1p20V_25C   pads typ_1p2V_3p3V_25C}
  fast_1p32V_m40C {cells fast_1p32V_m40C sram fast_1p32V_m55C pads fast_1p32V_3p6V_m40C}
}

# Read the abstracts, with SRAMs and pads for the top
proc read_kit_lef {with_macros} {
  global platform_dir sram_masters
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  if {$with_macros} {
    foreach master $sram_masters {
      read_lef $platform_dir/lef/$master.lef
    }
    read_lef $platform_dir/lef/sg13g2_io.lef
    read_lef $platform_dir/lef/bondpad_70x70.lef
  }
}

# Read one corner's timing views
proc read_kit_liberty {corner with_macros} {
  global platform_dir sram_masters corner_views
  set views [dict get $corner_views $corner]
  read_liberty $platform_dir/lib/sg13g2_stdcell_[dict get $views cells].lib
  if {$with_macros} {
    foreach master $sram_masters {
      read_liberty $platform_dir/lib/${master}_[dict get $views sram].lib
    }
    read_liberty $platform_dir/lib/sg13g2_io_[dict get $views pads].lib
  }
}

# Set wire parasitics and keep signals on Metal2 to Metal5
proc set_kit_wires {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
}

# Make the tracks at the LEF pitches in both directions, 0.48 um across and
# 0.42 um up on Metal1 to Metal5, so that they meet the cells' pins
proc make_kit_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

# Keep repair off clock gates and the bus holder
proc set_kit_dont_use {} {
  set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold}
}
