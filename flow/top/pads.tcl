# Pad ring

# Pad order of each side, by pad wrapper, as the Elbe-TRK pad ring document
# numbers them: anticlockwise from the north end of the west side
set pad_order {
  west {
    u_pad_samp_i_5 u_pad_samp_i_4 u_pad_samp_i_3 u_pad_samp_i_2 u_pad_samp_i_1 u_pad_samp_i_0 u_pad_samp_clk
    u_pad_samp_q_0 u_pad_samp_q_1 u_pad_samp_q_2 u_pad_samp_q_3 u_pad_samp_q_4 u_pad_samp_q_5 u_pad_samp_ovf
  }
  south {
    u_pad_vdd_0 u_pad_vss_0 u_pad_scan_in_0 u_pad_scan_in_1 u_pad_scan_in_2 u_pad_scan_in_3 u_pad_scan_en
    u_pad_scan_mode u_pad_vss_1 u_pad_vdd_1 u_pad_scan_out_0 u_pad_scan_out_1 u_pad_scan_out_2 u_pad_scan_out_3
  }
  east {
    u_pad_spi_sclk u_pad_spi_cs_n u_pad_spi_mosi u_pad_iovss_0 u_pad_iovdd_0 u_pad_spi_miso u_pad_irq
    u_pad_iovdd_1 u_pad_iovss_1 u_pad_status_0 u_pad_status_1 u_pad_vss_2 u_pad_vdd_2 u_pad_vss_3
  }
  north {
    u_pad_vdd_3 u_pad_vss_4 u_pad_vdd_4 u_pad_iovss_2 u_pad_iovdd_2 u_pad_vdd_5 u_pad_vss_5
    u_pad_clk u_pad_vss_6 u_pad_vdd_6 u_pad_pps u_pad_rst_n u_pad_iovss_3 u_pad_iovdd_3
  }
}

# Find the kit cell inside each pad wrapper
set block [ord::get_db_block]
set pad_cells [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isPad] && [regexp {^(u_pad_\w+)\.} [$inst getName] -> wrapper]} {
    dict set pad_cells $wrapper [$inst getName]
  }
}

# Check that every pad has one place in the order
set placed {}
foreach {side wrappers} $pad_order {
  foreach wrapper $wrappers {
    if {![dict exists $pad_cells $wrapper]} {
      fail "pad $wrapper is not in the netlist"
    }
    lappend placed $wrapper
  }
}
if {[llength $placed] != [dict size $pad_cells]} {
  fail "[dict size $pad_cells] pads in the netlist, [llength $placed] in the pad order"
}

# List one side's pad cells in order
proc pad_cells_of {side} {
  global pad_order pad_cells
  return [lmap wrapper [dict get $pad_order $side] {dict get $pad_cells $wrapper}]
}

# Join the pads' own supply pins before their ring is built by abutment
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# Pad rows behind the 70 um bond pads and the 70 um seal ring offset
set pad_offset 140
set pad_depth 180
make_fake_io_site -name pad_site -width 1 -height $pad_depth
make_fake_io_site -name pad_corner_site -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site pad_site -vertical_site pad_site -corner_site pad_corner_site -offset $pad_offset

# The rows run west to east and south to north, so the north and west lists go in reversed
place_pads -row IO_WEST [lreverse [pad_cells_of west]]
place_pads -row IO_SOUTH [pad_cells_of south]
place_pads -row IO_EAST [pad_cells_of east]
place_pads -row IO_NORTH [lreverse [pad_cells_of north]]

place_corners sg13g2_Corner
set fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$fillers
}
connect_by_abutment

# Bond pads sit outside the pad cells, over the 70 um between pad row and seal ring
set pads [dict values $pad_cells]
place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} $pads
remove_io_rows
puts "pads placed: [llength $pads]"
