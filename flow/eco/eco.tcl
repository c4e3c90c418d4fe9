# Chip functional ECO on the released routed database
#
# The changed registers keep their names and places. Their old data cones are
# cut off and swept, the cones of the changed RTL's netlist are built in their
# place, spare cell groups go into free sites, and only new cells are placed
# and only touched nets routed again. Every cell of the start stays locked.

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/kit.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/common/timing.tcl
source $flow_dir/top/corners.tcl
source $flow_dir/top/finish.tcl
source $flow_dir/eco/spares.tcl
set results $::env(RESULTS)
set lane_views $::env(LANE_VIEWS)
set_thread_count $::env(ROUTE_THREADS)
file mkdir $results/reports

read_db $::env(START_DB)
read_chip_corners $lane_views
read_sdc_after_tree $::env(SDC)
set_kit_wires
set_kit_dont_use
set_dont_use {sg13g2_IOPad*}
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(CONE_TCL)

# Join the north and south core supply pads to the ring
source $flow_dir/eco/pad_straps.tcl

# Keep every placed cell where it is, once the fill cells are out
remove_fillers
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] 1
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set start_nets {}
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}
puts "cells at the start: [dict size $start_cells], nets: [dict size $start_nets]"

global_route -start_incremental

# Cut the changed registers from their old data cones
set touched {}
set worklist {}
foreach entry $eco_registers {
  set register [$block findInst [lindex $entry 0]]
  if {$register eq "NULL"} {
    fail "no register [lindex $entry 0] in the start database"
  }
  set data [$register findITerm D]
  set net [$data getNet]
  if {$net eq "NULL"} {
    fail "register [lindex $entry 0] has no data net"
  }
  $data disconnect
  lappend worklist [$net getName]
  dict set touched [$net getName] 1
}

# Sweep the gates, repair buffers and diodes that now drive nothing
proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      incr loads
    }
  }
  return [expr {$loads + [llength [$net getBTerms]]}]
}

set removed {}
while {[llength $worklist] > 0} {
  set net [$block findNet [lindex $worklist 0]]
  set worklist [lrange $worklist 1 end]
  if {$net eq "NULL" || [net_loads $net] > 0} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isSequential] || [$inst isDoNotTouch]} {
      continue
    }
    if {![$iterm isOutputSignal] && ![string match sg13g2_antenna* [$master getName]]} {
      continue
    }
    foreach input [$inst getITerms] {
      set input_net [$input getNet]
      if {$input_net ne "NULL" && [$input isInputSignal] && [$input_net getSigType] eq "SIGNAL"} {
        lappend worklist [$input_net getName]
        dict set touched [$input_net getName] 1
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
}
puts "cells removed: [llength $removed]"

# Build the new cones
proc cone_net {reference} {
  global block
  lassign $reference kind name pin
  switch $kind {
    net {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
    }
    pin {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        fail "cone boundary $name is not in the start database"
      }
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} {
        fail "cone boundary $name/$pin has no net"
      }
    }
    default {
      fail "cone boundary of kind $kind is not handled"
    }
  }
  return $net
}

set added {}
foreach cell $eco_cells {
  lassign $cell name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    fail "no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach connection $pins {
    lassign $connection pin reference
    set net [cone_net $reference]
    [$inst findITerm $pin] connect $net
    dict set touched [$net getName] 1
  }
  lappend added $inst
}
foreach entry $eco_registers {
  lassign $entry name reference
  set net [cone_net $reference]
  [[$block findInst $name] findITerm D] connect $net
  dict set touched [$net getName] 1
}
puts "cone cells added: [llength $added]"

# Start each new cell where its nets pull it, the old cells held
proc inst_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set position {}
set fixed_points {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {[dict exists $start_cells [$neighbour getName]]} {
        lappend fixed_points {*}[inst_point $neighbour]
      }
    }
  }
}
set sum_x 0.0
set sum_y 0.0
foreach {x y} $fixed_points {
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set count [expr {max(1, [llength $fixed_points] / 2)}]
set centre [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
foreach inst $added {
  dict set position [$inst getName] $centre
}
for {set round 0} {$round < 40} {incr round} {
  set next {}
  foreach inst $added {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[dict exists $position [$neighbour getName]]} {
          lassign [dict get $position [$neighbour getName]] x y
        } else {
          lassign [inst_point $neighbour] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count > 0} {
      dict set next [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    } else {
      dict set next [$inst getName] [dict get $position [$inst getName]]
    }
  }
  set position $next
}
foreach inst $added {
  lassign [dict get $position [$inst getName]] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# Spare cell groups in free sites over the top's logic
set spares [place_spare_groups $results/reports/eco_spares.txt]
foreach inst $spares {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] 1
    }
  }
}

# Delay the changed registers' clock. Their new cones are longer than the
# old ones, and the tree clocks them about 0.45 ns before the registers of
# the cross products that launch into them. One buffer stage (about 0.15 ns)
# balances them against the gain registers that they feed, whose paths the
# ECO cannot change. The registers are split, along their wider spread,
# into groups of at most SKEW_FANOUT clock pins, each with a buffer of its
# own at its centre, so that no delay cell breaks the fanout or clock slew
# limit. The nets of their scan inputs are freed for hold repair, which the
# later clock makes tighter.
set skew_pins [get_pins $::env(SKEW_PINS)]
if {[llength $skew_pins] != [llength $eco_registers]} {
  fail "[llength $skew_pins] clock pins match $::env(SKEW_PINS), for [llength $eco_registers] changed registers"
}
foreach entry $eco_registers {
  set register [$block findInst [lindex $entry 0]]
  foreach pin {CLK SCD} {
    dict set touched [[[$register findITerm $pin] getNet] getName] 1
  }
}
set skew_fanout $::env(SKEW_FANOUT)
if {![string is integer -strict $skew_fanout] || $skew_fanout < 1} {
  fail "SKEW_FANOUT is '$skew_fanout', not a positive integer"
}
set skew_entries {}
foreach pin $skew_pins {
  set register [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  if {$register eq "NULL"} {
    fail "no instance for clock pin [get_full_name $pin]"
  }
  lassign [inst_point $register] x y
  lappend skew_entries [list $pin [expr {$x / $dbu}] [expr {$y / $dbu}]]
}
set skew_xs [lmap entry $skew_entries {lindex $entry 1}]
set skew_ys [lmap entry $skew_entries {lindex $entry 2}]
set spread_x [expr {[tcl::mathfunc::max {*}$skew_xs] - [tcl::mathfunc::min {*}$skew_xs]}]
set spread_y [expr {[tcl::mathfunc::max {*}$skew_ys] - [tcl::mathfunc::min {*}$skew_ys]}]
set skew_entries [lsort -real -index [expr {$spread_x >= $spread_y ? 1 : 2}] $skew_entries]
set skew_count [llength $skew_entries]
set skew_groups [expr {($skew_count + $skew_fanout - 1) / $skew_fanout}]
set skew_buffers {}
for {set group 0} {$group < $skew_groups} {incr group} {
  set first [expr {$group * $skew_count / $skew_groups}]
  set last [expr {($group + 1) * $skew_count / $skew_groups - 1}]
  set members [lrange $skew_entries $first $last]
  set group_x [expr {[tcl::mathop::+ {*}[lmap entry $members {lindex $entry 1}]] / [llength $members]}]
  set group_y [expr {[tcl::mathop::+ {*}[lmap entry $members {lindex $entry 2}]] / [llength $members]}]
  set buffer [insert_buffer -buffer_cell $::env(SKEW_CELL) -load_pins [lmap entry $members {lindex $entry 0}] \
                -load_pins_on_diff_nets -location [list $group_x $group_y] \
                -buffer_name eco_clock_delay_$group -net_name eco_clock_delay_$group]
  $buffer setDoNotTouch 1
  lappend skew_buffers $buffer
  puts "clock delay cell [$buffer getName] at [format %.1f $group_x] [format %.1f $group_y] um ahead of [llength $members] registers"
}
puts "clock delay cells: [llength $skew_buffers] ahead of [llength $skew_pins] registers, at most $skew_fanout each"

# Legalize the new cells alone
detailed_placement -max_displacement {400 100}
check_legal
global_connect
report_spare_groups $results/reports/eco_spares.txt $spares

# Hold every start cell, the spares, and every start net that the change did
# not touch, so that repair works on the new logic alone
proc hold_start {held} {
  global block start_cells start_nets touched spares
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
      $inst setDoNotTouch $held
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [dict exists $start_nets [$net getName]]
        && ![dict exists $touched [$net getName]]} {
      $net setDoNotTouch $held
    }
  }
  foreach inst $spares {
    $inst setDoNotTouch 1
  }
}

# Give the pins of each net on a cell that the ECO added, with their cells'
# masters, so that a resized cell's nets count as changed
proc eco_net_pins {} {
  global block start_cells
  set pins {}
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] || [string match sg13g2_fill* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![dict exists $pins [$net getName]]} {
        dict set pins [$net getName] [lsort [lmap other [$net getITerms] {
          string cat [[$other getInst] getName] / [[$other getMTerm] getName] / [[[$other getInst] getMaster] getName]
        }]]
      }
    }
  }
  return $pins
}

# Destroy the wires of the nets whose pins the repair changed
proc release_changed_wires {before} {
  global block
  set count 0
  set after [eco_net_pins]
  dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
      continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr count
  }
  dict for {name pins} $before {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![dict exists $after $name]} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr count
    }
  }
  return $count
}

# Mark every net on a cell that the ECO added, and destroy the wires of the
# marked nets
proc release_touched_wires {} {
  global block start_cells touched
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] || [string match sg13g2_fill* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set touched [$net getName] 1
      }
    }
  }
  set count 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr count
  }
  return $count
}

# Fill the rows, route in detail, and repair antennas on the rerouted nets
# with another detailed route until none is left
proc route_eco {results stage} {
  set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  for {set round 1} {1} {incr round} {
    filler_placement $fill_cells
    global_connect
    check_legal
    detailed_route -output_drc $results/reports/${stage}_$round.drc -droute_end_iter 64 -verbose 1
    set antenna_faults [check_antennas -report_file $results/reports/${stage}_$round.antenna.rpt]
    global_connect
    check_supplies {VDD VSS}
    if {[file size $results/reports/${stage}_$round.drc] > 0} {
      fail "$stage round $round left router violations ($results/reports/${stage}_$round.drc)"
    }
    puts "$stage routing round $round: $antenna_faults antenna faults"
    if {$antenna_faults == 0} {
      return
    }
    if {$round == 3} {
      fail "$antenna_faults antenna faults left after $round rounds"
    }
    remove_fillers
    repair_antennas sg13g2_antennanp -ratio_margin 10
    detailed_placement -max_displacement {400 100}
  }
}

# Repair the new logic from placement wires
hold_start 1
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
repair_design
repair_timing -setup -setup_margin 0.4
repair_timing -hold -hold_margin 0.1
detailed_placement -max_displacement {400 100}
check_legal
hold_start 0

# Route every net that touches a new cell, or lost a pin, again
set rerouted [release_touched_wires]
puts "nets routed again: $rerouted"
global_route -end_incremental -congestion_report_file $results/reports/eco_congestion.rpt
route_eco $results 6_eco

# Repair again from extracted wires and route the changed nets, until the
# changed registers and the registers that they feed keep the target slack.
# The repair sees the wires of the global router, which read up to 0.5 ns
# better on these paths than the extraction, so each round raises its
# margin by what the last one fell short. The asynchronous inputs sit out of
# setup repair, because this extraction adds the bond pad's 1.6 pF to each
# input net (see the routing stage).
set check_pins [get_pins $::env(ECO_CHECK_PINS)]
set target $::env(ECO_SLACK_TARGET)
set margin 0.35
for {set round 1} {1} {incr round} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $results/6_eco.spef
  read_spef $results/6_eco.spef
  set worst 1e9
  set worst_pin ""
  foreach pin $check_pins {
    set slack [get_property $pin slack_max]
    if {$slack < $worst} {
      set worst $slack
      set worst_pin [get_full_name $pin]
    }
  }
  puts [format "repair round %d: worst slack %.3f ns at %s, target %.3f ns" $round $worst $worst_pin $target]
  if {$worst >= $target} {
    break
  }
  if {$round > 1 && $repaired == 0} {
    fail [format "the repair changes nothing more, and %s keeps %.3f ns, under the target of %.3f ns" $worst_pin $worst $target]
  }
  if {$round == 4} {
    fail [format "%s keeps %.3f ns after %d rounds, under the target of %.3f ns" $worst_pin $worst $round $target]
  }
  set margin [expr {$margin + $target - $worst}]
  remove_fillers
  hold_start 1
  set before_repair [eco_net_pins]
  global_route -start_incremental
  set asynchronous_inputs [get_ports {rst_n pps scan_in[*]}]
  set_false_path -setup -from $asynchronous_inputs
  repair_timing -setup -setup_margin $margin
  repair_timing -hold -hold_margin 0.1
  unset_path_exceptions -setup -from $asynchronous_inputs
  detailed_placement -max_displacement {400 100}
  check_legal
  hold_start 0
  set repaired [release_changed_wires $before_repair]
  puts "round $round, margin [format %.3f $margin] ns: nets changed by the repair and routed again: $repaired"
  global_route -end_incremental -congestion_report_file $results/reports/eco_congestion_$round.rpt
  route_eco $results 6_eco_repaired_$round
}

# Free the start cells and the clock delay cells again
foreach buffer $skew_buffers {
  $buffer setDoNotTouch 0
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Record what changed for the frozen check
set added_names {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && ![string match sg13g2_fill* [[$inst getMaster] getName]]} {
    lappend added_names [$inst getName]
  }
}
set stream [open $results/reports/eco_changes.txt w]
puts $stream "# Generated by flow/eco/eco.tcl"
puts $stream "# cells removed [llength $removed]"
foreach name [lsort $removed] {
  puts $stream "removed $name"
}
puts $stream "# cells added [llength $added_names]"
foreach name [lsort $added_names] {
  puts $stream "added $name"
}
puts $stream "# nets routed again $rerouted"
close $stream
puts "cells added: [llength $added_names], removed: [llength $removed], nets routed again: $rerouted"

write_routed_views $results 6_final
report_extracted $results 6_final
