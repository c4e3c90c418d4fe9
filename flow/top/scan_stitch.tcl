# Chip scan chains

# Chain k runs from the scan_in[k] pad through band k of the top's flops,
# then through segment k of every lane from north to south, to the
# scan_out[k] pad. The lane segments are balanced inside the lane, so the
# chains stay balanced for any lane count.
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
set lanes [sort_by_axis $lanes 1 decreasing]

# Walk each band from south to north in strips 15 um high, so that the chain
# ends near the northmost lane
set strip [expr {15 * $dbu}]
set old_nets {}
set band 0
foreach pad_column [lsort -integer -index 0 $pad_columns] {
  set k [lindex $pad_column 1]
  set order [snake_order [lindex $bands $band] 0 $strip increasing]
  set net [chain_flops [core_net "scan_in\[$k\]"] $order]
  foreach lane $lanes {
    reconnect [$lane findITerm "scan_in\[$k\]"] $net
    set out [$lane findITerm "scan_out\[$k\]"]
    if {[$out getNet] ne "NULL"} {
      lappend old_nets [$out getNet]
      $out disconnect
    }
    set net [output_net $out]
  }
  drive_from [core_net "scan_out\[$k\]"] $net "scan_out_buffer_$k"
  puts "scan chain $k: [llength $order] top flops and [llength $lanes] lane segments"
  incr band
}

# Remove the lane-to-lane nets of the netlist, which the chains no longer use
foreach net [lsort -unique $old_nets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
