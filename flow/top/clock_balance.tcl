# Chip clock balance: bring the branches and lanes to one late arrival

# Clock input of a gate copy, a free buffer or a lane
proc branch_input {cell} {
  set master [get_property $cell ref_name]
  if {[string match sg13g2_slgcp* $master]} {
    return [get_pins [get_full_name $cell]/CLK]
  }
  if {$master eq "trk_lane"} {
    return [get_pins [get_full_name $cell]/clk]
  }
  return [get_pins -of_objects $cell -filter "direction == input"]
}

# Driver of a cell's input net
proc input_driver {cell} {
  set input [get_pins -of_objects $cell -filter "direction == input"]
  if {[llength $input] != 1} {
    return ""
  }
  return [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]]
}

# The top's core clock registers, grouped by the gate copy or free buffer
# above each register's leaf and branch buffers: that cell, then the clock
# pins
proc branch_registers {} {
  set branches [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[lsearch [lmap clock [get_property $pin clocks] {get_name $clock}] clk] < 0} {
      continue
    }
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "trk_lane"} {
      continue
    }
    set leaf [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    if {![string match clock_leaf* [get_full_name $leaf]]} {
      continue
    }
    set branch [input_driver [input_driver $leaf]]
    if {$branch eq "" || !([string match sg13g2_slgcp* [get_property $branch ref_name]]
                           || [regexp {^clock_leaf_\d+_\d+$} [get_full_name $branch]])} {
      continue
    }
    set name [get_full_name $branch]
    if {![dict exists $branches $name]} {
      dict set branches $name [list $branch]
    }
    dict lappend branches $name $pin
  }
  return $branches
}

# Branch buffers that a gate copy or free buffer drives
proc branch_buffers {cell} {
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set buffers {}
  foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
    set inst [get_cells -of_objects $load]
    if {[string match clock_leaf*_branch [get_full_name $inst]]} {
      lappend buffers $inst
    }
  }
  return $buffers
}

# Late latency of the lane's own tree behind its clock pin at a given input
# slew, from the max_clock_tree_path table of its slow timing view, derated
# as the constraints derate the top's cells
proc lane_tree_latency {view slew} {
  set file [open $view r]
  set text [read $file]
  close $file
  if {![regexp {lu_table_template\(template_5\)[^\}]*index_1\("([^"]*)"\)} $text - index]
      || ![regexp {max_clock_tree_path;\s*cell_rise\(template_5\) \{\s*values\("([^"]*)"\)} $text - values]} {
    fail "no clock tree path of the lane's clock pin in $view"
  }
  set slews [split $index ,]
  set delays [split $values ,]
  set latency [lindex $delays end]
  for {set k 1} {$k < [llength $slews]} {incr k} {
    set upper [lindex $slews $k]
    if {$slew <= $upper} {
      set lower [lindex $slews [expr {$k - 1}]]
      set share [expr {($slew - $lower) / ($upper - $lower)}]
      set latency [expr {[lindex $delays [expr {$k - 1}]] + $share * ([lindex $delays $k] - [lindex $delays [expr {$k - 1}]])}]
      break
    }
  }
  return [expr {1.05 * $latency}]
}

# Latest register arrival of a group: its registers' own, or for a lane its
# clock pin's plus its own tree's
proc group_late {group} {
  lassign $group input registers lane_view
  if {$lane_view ne ""} {
    return [expr {[get_property $input arrival_max_rise] + [lane_tree_latency $lane_view [get_property $input slew_max_rise]]}]
  }
  set latest 0.0
  foreach register $registers {
    set latest [expr {max($latest, [get_property $register arrival_max_rise])}]
  }
  return $latest
}

# Name of a new instance that insert_buffer returns
proc instance_name {inst} {
  if {[catch {$inst getName} name]} {
    set name [get_full_name $inst]
  }
  return $name
}

# Place in um beside a clock input pin
proc pin_location {pin} {
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

# Delay cells ahead of a group's input, slowest first, and sizes of a branch
# buffer. The buffers give the fine steps: at the slow corner
# an sg13g2_buf_1 ahead of a lane pin added 0.27 ns and an sg13g2_buf_4
# 0.15 ns, so that with the delay cells and sg13g2_buf_1 alone two of three
# lanes stayed 0.2 ns early.
set ::delay_sizes {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set ::branch_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# A group's latest register is near enough below the target within this
# many ns
set ::balance_tolerance 0.01

# Balance cells in series ahead of a group's input, nearest first
proc balance_cells {input} {
  set cells {}
  set pin $input
  while {1} {
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      break
    }
    set cell [get_cells -of_objects $driver]
    if {![string match clock_leaf_balance* [get_full_name $cell]]} {
      break
    }
    lappend cells $cell
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
  return $cells
}

# The cells whose size moves a group's clock: the balance cells ahead of it
# and, for a branch of the top, its branch buffers. A list of name and sizes.
proc group_knobs {group} {
  lassign $group input registers lane_view
  set knobs {}
  foreach cell [balance_cells $input] {
    lappend knobs [list [get_full_name $cell] $::delay_sizes]
  }
  if {$lane_view eq ""} {
    foreach branch [branch_buffers [get_cells -of_objects $input]] {
      lappend knobs [list [get_full_name $branch] $::branch_sizes]
    }
  }
  return $knobs
}

# Note where a cell stood and its size before its first change: a resized
# cell where it is, a new one at the input pin that it was put ahead of
proc record_origin {name kind input} {
  if {[dict exists $::balance_origins $name]} {
    return
  }
  set inst [[ord::get_db_block] findInst $name]
  if {$kind eq "resize"} {
    dict set ::balance_origins $name [list resize [get_property [get_cells $name] ref_name] {*}[$inst getLocation]]
  } else {
    lassign [pin_location $input] x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    dict set ::balance_origins $name [list insert "" [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
  }
}

# Whether a trial late arrival is better than the best so far: at or below the
# target and nearer to it, or, while every choice lies above the target,
# earlier
proc better_late {trial best target} {
  if {$trial <= $target} {
    return [expr {$best > $target || $trial > $best}]
  }
  return [expr {$best > $target && $trial < $best}]
}

# Move a group's latest register to the target, from below where it can: one
# size change or one new delay cell at a time, each timed at once on the
# extracted wires, the best kept. New delay cells are tried only where no
# size change comes within the tolerance, and up to a number of them in
# series. Returns the late arrival and the changed cells.
proc tune_group {group target inserts} {
  set late [group_late $group]
  set changed {}
  set input [lindex $group 0]
  for {set round 0} {$round < 6} {incr round} {
    if {$late <= $target && $target - $late < $::balance_tolerance} {
      break
    }
    set best_late $late
    set best {}
    foreach knob [group_knobs $group] {
      lassign $knob name sizes
      set current [get_property [get_cells $name] ref_name]
      foreach master $sizes {
        if {$master eq $current} {
          continue
        }
        replace_cell $name $master
        set trial [group_late $group]
        replace_cell $name $current
        if {[better_late $trial $best_late $target]} {
          set best_late $trial
          set best [list resize $name $master]
        }
      }
    }
    set near [expr {$best_late <= $target && $target - $best_late < $::balance_tolerance}]
    if {!$near && $late < $target && [llength [balance_cells $input]] < $inserts} {
      set buffer [instance_name [insert_buffer -buffer_cell [lindex $::delay_sizes end] -load_pins $input \
                    -location [pin_location $input] -buffer_name clock_leaf_balance -net_name clock_leaf_balance]]
      set chosen ""
      foreach master [lreverse $::delay_sizes] {
        replace_cell $buffer $master
        set trial [group_late $group]
        if {[better_late $trial $best_late $target]} {
          set best_late $trial
          set chosen $master
        }
      }
      if {$chosen ne ""} {
        replace_cell $buffer $chosen
        set best [list insert $buffer $chosen]
      } else {
        remove_buffers $buffer
      }
    }
    if {$best eq ""} {
      break
    }
    lassign $best kind name master
    record_origin $name $kind $input
    if {$kind eq "resize"} {
      replace_cell $name $master
    }
    lappend changed $name
    set late $best_late
  }
  return [list $late $changed]
}

# Take the wires off every net of the changed cells, for the router
proc unroute_cells {names} {
  set block [ord::get_db_block]
  set touched {}
  foreach name [lsort -unique $names] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [lsearch -exact $touched $net] < 0} {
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
  return [llength $touched]
}

# Where each changed cell stood before the balance: kind of change, former
# size and location in database units
set ::balance_origins [dict create]

# A changed cell that the legalizer moves further than this many um from
# where it stood, or from the pin that it was put beside, gets a wire that no
# trial timed: a sg13g2_buf_16 branch buffer placed 72 um away from its gate
# copy made its branch 0.17 ns later than timed.
set ::balance_displacement 25.0

# Legalize the changed cells and undo each change whose cell moved too far,
# until none does. Returns the names undone and the nets whose wires the
# undone insertions leave stale.
proc settle_changes {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set undone {}
  set stale {}
  for {set round 0} {$round < 4} {incr round} {
    detailed_placement
    set far {}
    dict for {name origin} $::balance_origins {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [lsearch -exact $undone $name] >= 0} {
        continue
      }
      lassign $origin kind master x y
      lassign [$inst getLocation] new_x new_y
      set moved [expr {double(max(abs($new_x - $x), abs($new_y - $y))) / $dbu}]
      if {$moved > $::balance_displacement} {
        lappend far $name
        puts [format "clock balance: %s %s moved %.1f um, undone" $kind $name $moved]
      }
    }
    if {[llength $far] == 0} {
      break
    }
    foreach name $far {
      lassign [dict get $::balance_origins $name] kind master x y
      set inst [$block findInst $name]
      if {$kind eq "resize"} {
        replace_cell $name $master
        $inst setLocation $x $y
      } else {
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL"} {
            lappend stale [[$iterm getNet] getName]
          }
        }
        remove_buffers $name
      }
      lappend undone $name
    }
  }
  return [list $undone $stale]
}

# Balance the top's core clock branches and the lanes on the extracted wires.
# Groups later than the given quantile of all groups' latest registers are
# first brought down towards it by their own cells' sizes; the latest group
# after that is the target, and every group is then brought up to it. Each
# change is timed at once and undone where it overshoots. The wires of every
# changed net are taken off for the router.
proc balance_branches {lane_view quantile inserts} {
  set ::balance_origins [dict create]
  set groups [dict create]
  dict for {name cell_registers} [branch_registers] {
    dict set groups $name [list [branch_input [lindex $cell_registers 0]] [lrange $cell_registers 1 end] ""]
  }
  foreach lane [get_cells -filter "ref_name == trk_lane" *] {
    dict set groups [get_full_name $lane] [list [branch_input $lane] {} $lane_view]
  }
  set lates {}
  dict for {name group} $groups {
    lappend lates [list $name [group_late $group]]
  }
  set lates [lsort -real -index 1 $lates]
  set first_latest [lindex $lates end 1]
  set first_earliest [lindex $lates 0 1]
  set bound [lindex $lates [expr {int($quantile * ([llength $lates] - 1))}] 1]
  set changed {}
  set lowered 0
  foreach entry [lreverse $lates] {
    lassign $entry name late
    if {$late <= $bound} {
      break
    }
    lassign [tune_group [dict get $groups $name] $bound 0] late cells
    if {[llength $cells] > 0} {
      incr lowered
      lappend changed {*}$cells
    }
  }
  set target 0.0
  dict for {name group} $groups {
    set target [expr {max($target, [group_late $group])}]
  }

  # Bring every group up to the target
  set raised 0
  dict for {name group} $groups {
    lassign [tune_group $group $target $inserts] late cells
    if {[llength $cells] > 0} {
      incr raised
      lappend changed {*}$cells
    }
  }
  lassign [settle_changes] undone stale
  set latest 0.0
  set earliest 1e9
  dict for {name group} $groups {
    set late [group_late $group]
    set latest [expr {max($latest, $late)}]
    set earliest [expr {min($earliest, $late)}]
  }
  set block [ord::get_db_block]
  set nets [unroute_cells $changed]
  foreach name [lsort -unique $stale] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr nets
    }
  }
  puts [format "clock balance: %d groups, latest registers %.3f to %.3f ns before, target %.3f ns, %d groups brought down and %d up, %.3f to %.3f ns timed after legalizing, %d changed cells of which %d undone, %d nets to route again" \
          [dict size $groups] $first_earliest $first_latest $target $lowered $raised $earliest $latest [llength [lsort -unique $changed]] [llength $undone] $nets]
}

# Write each group's latest register arrival to a file, one group a line
proc write_group_lates {lane_view file} {
  set output [open $file w]
  puts $output "group,late_ns"
  dict for {name cell_registers} [branch_registers] {
    puts $output [format "%s,%.4f" $name [group_late [list [branch_input [lindex $cell_registers 0]] [lrange $cell_registers 1 end] ""]]]
  }
  foreach lane [get_cells -filter "ref_name == trk_lane" *] {
    puts $output [format "%s,%.4f" [get_full_name $lane] [group_late [list [branch_input $lane] {} $lane_view]]]
  }
  close $output
}
