# Lane scan segments

set segments 4
set block [ord::get_db_block]

# Give the southmost scan input the southmost band of flops, and so on north
set pin_rows {}
for {set k 0} {$k < $segments} {incr k} {
  set box [[$block findBTerm "scan_in\[$k\]"] getBBox]
  lappend pin_rows [list [expr {([$box yMin] + [$box yMax]) / 2}] $k]
}
set bands [split_even [sort_by_axis [scan_flops] 1 increasing] $segments]

set band 0
foreach pin_row [lsort -integer -index 0 $pin_rows] {
  set k [lindex $pin_row 1]

  # Run west through one half of the band and back east through the other,
  # so that both ends of the segment lie at the east edge
  lassign [split_even [sort_by_axis [lindex $bands $band] 1 increasing] 2] south north
  set in_box [[$block findBTerm "scan_in\[$k\]"] getBBox]
  set out_box [[$block findBTerm "scan_out\[$k\]"] getBBox]
  if {[$in_box yMin] > [$out_box yMin]} {
    lassign [list $north $south] south north
  }
  set order [concat [sort_by_axis $south 0 decreasing] [sort_by_axis $north 0 increasing]]

  set last [chain_flops [core_net "scan_in\[$k\]"] $order]
  drive_from [core_net "scan_out\[$k\]"] $last "scan_out_buffer_$k"
  puts "scan segment $k: [llength $order] flops"
  incr band
}
