# Chip ECO on the routed database: clock balance and setup repair on the
# routed wires, and hold delay behind the scan enable pad
#
# Both modes of the constraints hold scan_en still by case analysis, so no
# repair saw its edges. Flat timing of the routed chip with the case taken off
# (scan_clk, 0 ns minimum input delay) found its hold missed at every scan
# flip-flop and clock gate: -0.806 ns at the fast corner and -1.684 ns at the
# slow one, because the whole core clock tree lies ahead of the flip-flops and
# nothing ahead of the enable's buffer tree. The pad ring's scan input budget
# plans 1.1 ns fast and 2.2 ns slow of hold delay there. One chain of delay
# cells between the pad and the root of the enable's tree serves every
# endpoint: four sg13g2_dlygate4sd3_1 give about 1.16 ns fast and 2.56 ns slow
# (0.29 and 0.64 ns each, from Liberty), against 24.6 ns of setup slack.
#
# Only the new cells move and only the touched nets are routed again.

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/kit.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/common/timing.tcl
source $flow_dir/top/corners.tcl
source $flow_dir/top/finish.tcl
set results $::env(RESULTS)
set lane_views $::env(LANE_VIEWS)
set_thread_count $::env(ROUTE_THREADS)

set delay_cell sg13g2_dlygate4sd3_1
set delay_count 4

read_db $results/6_route.odb
read_chip_corners $lane_views
read_sdc_after_tree $::env(SDC)
set_kit_wires
set_kit_dont_use
set_dont_use {sg13g2_IOPad*}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Repair setup on the routed chip's extraction and route the changed nets
# again. The routing stage repairs on its own extraction, but routing its
# changes anew can move a path by half a nanosecond: its worst setup path read
# +0.405 ns at that repair and -0.122 ns once routed, on a path held back by a
# hold delay cell (u_predictor.gen_entry[1].taken_a[3]).
extract_core $results/6_eco_setup.spef
report_worst_slack -max -digits 3
remove_fillers
global_route -start_incremental

# Balance the clock tree again on the routed chip's extraction, which now
# holds the routing stage's balance cells on their own wires. On release
# 2.2's layout, which had one balance, routing those cells moved the groups
# by 0.017 ns on average and by up to 0.11 ns where a new sg13g2_buf_1 drove
# a gate copy.
source $flow_dir/top/clock_balance.tcl
write_group_lates $lane_views/trk_lane_slow_1p08V_125C.lib $results/reports/6_eco_routed.groups.csv
balance_branches $lane_views/trk_lane_slow_1p08V_125C.lib 0.95 4
write_group_lates $lane_views/trk_lane_slow_1p08V_125C.lib $results/reports/6_eco_balance.groups.csv
repair_timing -setup -setup_margin 0.1
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental
route_with_fill $results 6_eco_setup

# The scan enable's net from its pad cell to the root of its buffer tree
set pad [$block findInst u_pad_scan_en.u_cell]
if {$pad eq "NULL"} {
  fail "no pad cell u_pad_scan_en.u_cell"
}
set pad_net [[$pad findITerm p2c] getNet]
set loads {}
foreach iterm [$pad_net getITerms] {
  if {[$iterm getInst] ne $pad} {
    lappend loads $iterm
  }
}
if {[llength $loads] != 1} {
  fail "the scan enable pad drives [llength $loads] pins, not one buffer tree root"
}
set root [lindex $loads 0]
set root_inst [$root getInst]
puts "scan enable: pad net [$pad_net getName], tree root [$root_inst getName]/[[$root getMTerm] getName]"

# Keep every placed cell where it is, once the fill cells are out
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

global_route -start_incremental

# Insert the chain after the pad, beside the tree's root. Each insertion goes
# after the pad's pin, so the cells end up in series.
lassign [$root_inst getLocation] root_x root_y
set new_cells {}
for {set k 0} {$k < $delay_count} {incr k} {
  set x [expr {double($root_x) / $dbu - 6.0 * ($k + 1)}]
  set y [expr {double($root_y) / $dbu}]
  set cell [insert_buffer -buffer_cell $delay_cell -net [$pad_net getName] -location [list $x $y] \
              -buffer_name scan_en_hold -net_name scan_en_hold]
  lappend new_cells $cell
}
set names {}
foreach inst [$block getInsts] {
  if {[string match "scan_en_hold*" [$inst getName]]} {
    lappend names [$inst getName]
  }
}
if {[llength $names] != $delay_count} {
  fail "[llength $names] delay cells in place of $delay_count"
}
puts "scan enable delay cells: $names"

# Legalize the new cells alone, then free the others again
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_legal

# Route the touched nets again: the pad's net and the chain's nets
set touched [list $pad_net]
foreach name $names {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [lsearch -exact $touched $net] < 0} {
      lappend touched $net
    }
  }
}
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "nets routed again: [llength $touched]"
global_route -end_incremental

route_with_fill $results 6_eco
write_routed_views $results 6_final
report_extracted $results 6_final
write_group_lates $lane_views/trk_lane_slow_1p08V_125C.lib $results/reports/6_final.groups.csv
