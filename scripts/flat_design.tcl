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

# Stop on nets that extraction missed. The nets between the chip's ports and
# the pad cells' pad pins are the bond pads' own metal, which no extraction
# of the core holds: those are listed and counted apart. The placement
# estimate leaves some repair buffers' nets out, so there they are only counted.
tee -variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation - unannotated]} {
  puts "FAIL: no count of unannotated drivers in the annotation report"
  exit 1
}
set pad_side {}
set open_outputs {}
set missed {}
set listing 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set listing 1
    continue
  }
  if {[regexp {^Found} $line]} {
    set listing 0
    continue
  }
  set driver [string trim $line]
  if {!$listing || $driver eq ""} {
    continue
  }
  if {[llength [get_ports -quiet $driver]] == 1} {
    lappend pad_side $driver
  } elseif {[regexp {^(.*)/pad$} $driver - cell]
            && [string match "sg13g2_IOPad*" [get_property [get_cells $cell] ref_name]]} {
    lappend pad_side $driver
  } elseif {[llength [get_pins -quiet $driver]] == 1
            && [llength [get_nets -quiet -of_objects [get_pins $driver]]] == 0} {
    # An output left open, such as a spare cell's, drives no wire
    lappend open_outputs $driver
  } else {
    lappend missed $driver
  }
}
set listed [expr {[llength $pad_side] + [llength $open_outputs] + [llength $missed]}]
if {$listed != $unannotated} {
  puts "FAIL: $unannotated unannotated drivers counted, $listed listed"
  exit 1
}
puts "pad-side nets without parasitics (bond pad metal): [llength $pad_side]"
puts "open outputs without a net (spare cells): [llength $open_outputs]"
if {$::env(PARASITICS) eq "estimated"} {
  puts "note: wires are estimated from the placement, so these are not sign-off figures"
} elseif {[llength $missed] > 0} {
  puts "FAIL: [llength $missed] drivers inside the core have no parasitics, first [lindex $missed 0]"
  exit 1
}

read_sdc $::env(SDC)
if {$::env(CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}
puts "clocks $::env(CLOCKS)"
