# Chip clock balance: delay the early branches and lanes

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

# Bring every branch of the top's core clock, and every lane, as near the
# latest register as it can come without passing it. Each group first gets
# delay cells ahead of its gate copy, free buffer or lane pin, the largest
# that fits, and then, for a finer step, a smaller branch buffer. Every
# change is timed at once on the extracted wires, and undone if the group
# would pass the latest register. The wires of every changed net are taken
# off for the router.
proc balance_branches {lane_view} {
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
  set limit [lindex $lates end 1]
  set delay_cells {sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1}
  set inserted 0
  set resized 0
  set changed {}
  foreach entry $lates {
    lassign $entry name late
    set group [dict get $groups $name]
    set input [lindex $group 0]
    for {set step 0} {$step < 3 && $limit - $late >= 0.02} {incr step} {
      set buffer [instance_name [insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins $input \
                    -location [pin_location $input] -buffer_name clock_leaf_balance -net_name clock_leaf_balance]]
      set kept 0
      foreach master $delay_cells {
        replace_cell $buffer $master
        set trial [group_late $group]
        if {$trial <= $limit} {
          set late $trial
          set kept 1
          break
        }
      }
      if {!$kept} {
        remove_buffers $buffer
        break
      }
      lappend changed $buffer
      incr inserted
    }
    if {[lindex $group 2] ne ""} {
      continue
    }
    foreach branch [branch_buffers [get_cells -of_objects $input]] {
      set sizes {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
      set first [lsearch -exact $sizes [get_property $branch ref_name]]
      foreach master [lrange $sizes [expr {$first + 1}] end] {
        set before [get_property $branch ref_name]
        replace_cell [get_full_name $branch] $master
        set trial [group_late $group]
        if {$trial > $limit} {
          replace_cell [get_full_name $branch] $before
          break
        }
        set late $trial
        lappend changed [get_full_name $branch]
        incr resized
      }
    }
  }
  set block [ord::get_db_block]
  set touched {}
  foreach name [lsort -unique $changed] {
    foreach iterm [[$block findInst $name] getITerms] {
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
  puts [format "clock balance: %d delay cells and %d smaller branch buffers over %d branches and lanes, latest register %.3f ns, %d nets to route again" \
          $inserted $resized [dict size $groups] $limit [llength $touched]]
}
