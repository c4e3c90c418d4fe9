# Netlist, estimated parasitics and areas of one level

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/common/kit.tcl
set out $::env(OUT)
set level $::env(LEVEL)
file mkdir $out

# Read the level's layout
if {![file exists $::env(DB)]} {
  puts "FAIL: missing $::env(DB)"
  exit 1
}
read_db $::env(DB)
read_kit_liberty slow_1p08V_125C [expr {$level ne "trk_lane"}]
foreach view [split [string trim $::env(BLOCK_LIBS)]] {
  read_liberty $view
}
set_kit_wires

# Write the netlist and the wire estimates from where the cells stand
write_verilog $out/$level.v
estimate_parasitics -placement -spef_file $out/$level.spef
puts "views of $level from $::env(DB): $out/$level.v, $out/$level.spef"

# Sum cell and macro areas. Fill and decap cells are left out, as the
# floorplan counts utilization without them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set cell_area 0.0
set cells 0
set macros [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    dict lappend macros $name $area
  } elseif {[$master isCore] && ![regexp {^sg13g2_(fill|decap)_} $name]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}

# Write the areas as one line an item
set summary [open $out/$level.area w]
puts $summary "core_um2 [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]"
puts $summary "cells $cells"
puts $summary "cell_um2 $cell_area"
dict for {name areas} $macros {
  puts $summary "macro $name [llength $areas] [lindex $areas 0]"
}
close $summary
puts "areas of $level: $cells cells, [format %.0f $cell_area] um2, [dict size $macros] macro kinds"
