# Chip scan chains

# Chain k runs from the scan_in[k] pad through segment k of every lane in
# the RTL's order, then through band k of the top's flops, to the
# scan_out[k] pad. The lanes keep the scan inputs that the RTL gives them, so
# only the scan outputs differ from the RTL, and the lane segments are
# balanced inside the lane, so the chains stay balanced for any lane count.
set chains 4
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Split the top's flops into west-to-east bands of equal count, and give the
# westmost scan input the westmost band
set pad_columns {}
for {set k 0} {$k < $chains} {incr k} {
  set pad [[lindex [[[$block findBTerm "scan_in\[$k\]"] getNet] getITerms] 0] getInst]
  lappend pad_columns [list [lindex [inst_center $pad] 0] $k]
}
set bands [split_even [sort_by_axis [scan_flops] 0 increasing] $chains]

set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "trk_lane"} {
    lappend lanes $inst
  }
}
set lanes [lsort -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $lanes]

# Walk each band from north to south in strips 15 um high, so that the
# chain leaves the lanes at the north and ends near the south pads
set strip [expr {15 * $dbu}]
set old_nets {}
set band 0
foreach pad_column [lsort -integer -index 0 $pad_columns] {
  set k [lindex $pad_column 1]
  set net [core_net "scan_in\[$k\]"]
  foreach lane $lanes {
    reconnect [$lane findITerm "scan_in\[$k\]"] $net
    set out [$lane findITerm "scan_out\[$k\]"]
    if {[$out getNet] ne "NULL"} {
      lappend old_nets [$out getNet]
      $out disconnect
    }
    set net [output_net $out]
  }
  set order [lreverse [snake_order [lindex $bands $band] 0 $strip increasing]]

  # Keep a synchronizer's first stage off the end of the band, where its
  # output would also drive the scan output and break the rule that the
  # first stage feeds its second stage alone.
  set last [expr {[llength $order] - 1}]
  while {$last > 0 && [string match "*stage_1*" [[lindex $order $last] getName]]} {
    incr last -1
  }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
  set net [chain_flops $net $order]
  drive_from [core_net "scan_out\[$k\]"] $net "scan_out_buffer_$k"
  puts "scan chain $k: [llength $lanes] lane segments and [llength $order] top flops"
  incr band
}

# Remove the lane-to-lane nets of the netlist, which the chains no longer use
foreach net [lsort -unique $old_nets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
