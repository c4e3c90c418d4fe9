# Flat chip for timing

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/common/kit.tcl
set corner $::env(CORNER)

# Read every level's netlist and link the chip through the lanes
foreach file [list $::env(TOP_NETLIST) $::env(LANE_NETLIST) $::env(TOP_SPEF) $::env(LANE_SPEF) $::env(SDC)] {
  if {![file exists $file]} {
    puts "FAIL: missing $file"
    exit 1
  }
}
read_kit_liberty $corner 1
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design elbe_trk

# Annotate the top and each lane instance
set lanes [get_cells -filter "ref_name == trk_lane" *]
if {[llength $lanes] == 0} {
  puts "FAIL: the chip netlist holds no trk_lane"
  exit 1
}
read_spef $::env(TOP_SPEF)
foreach lane $lanes {
  read_spef -path [get_full_name $lane] $::env(LANE_SPEF)
}
puts "flat chip: [llength [get_cells -hierarchical *]] instances, [llength $lanes] lanes, $::env(PARASITICS) parasitics, corner $corner"

# Stop on nets that extraction missed. The placement estimate leaves some
# repair buffers' nets out, so there they are only counted.
tee -variable annotation {report_parasitic_annotation}
regexp {Found (\d+) unannotated drivers} $annotation - unannotated
if {$::env(PARASITICS) eq "estimated"} {
  puts "note: wires are estimated from the placement, so these are not sign-off figures"
} elseif {$unannotated > 0} {
  puts "FAIL: $unannotated drivers have no parasitics"
  exit 1
}

read_sdc $::env(SDC)
if {$::env(CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}
puts "clocks $::env(CLOCKS)"
