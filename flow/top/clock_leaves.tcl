# Chip clock leaves: gate clusters and leaf buffers

# A leaf buffer drives at most this many clock pins, the kit's fanout limit,
# over at most this span in um
set ::leaf_limit 8
set ::leaf_diameter 50
set ::leaf_buffer sg13g2_buf_4

# A gate copy, or a small buffer on a free clock net, drives one branch
# buffer, which drives at most this many leaf buffers over at most this span
# in um. The gate's load is then the same small pin wherever it stands, so
# its delay, which rises steeply with load, is the same for every branch.
set ::branch_limit 4
set ::branch_diameter 100
set ::branch_buffer sg13g2_buf_8
set ::free_buffer sg13g2_buf_2

# Clock pin of a register or an SRAM, the sinks that a leaf drives
proc is_leaf_sink {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {![$iterm isInputSignal] || [$master isBlock]} {
    return [expr {[$master isBlock] && [string match RM_IHPSG13_* [$master getName]] && [[$iterm getMTerm] getName] eq "A_CLK"}]
  }
  return [expr {[[$iterm getMTerm] getName] eq "CLK" && ![string match sg13g2_slgcp* [$master getName]]}]
}

# Clock pins of registers and SRAMs on a net
proc leaf_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[is_leaf_sink $iterm]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Centre of a pin's instance in database units
proc sink_point {iterm} {
  set box [[$iterm getInst] getBBox]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set box [$iterm getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Cut a list of {item x y} points into groups of neighbours by halving along
# the wider spread, until each group holds at most limit items within
# diameter um in both directions
proc split_points {points limit diameter} {
  global dbu
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $points]
  if {$count <= $limit && max($spread_x, $spread_y) <= $diameter * $dbu} {
    return [list [lmap point $points {lindex $point 0}]]
  }
  set groups [expr {max(2, ($count + $limit - 1) / $limit)}]
  set first_size [expr {max(1, $count * ($groups / 2) / $groups)}]
  set points [lsort -integer -index [expr {$spread_x >= $spread_y ? 1 : 2}] $points]
  return [concat [split_points [lrange $points 0 [expr {$first_size - 1}]] $limit $diameter] \
                 [split_points [lrange $points $first_size end] $limit $diameter]]
}

# Centre of a group of sinks
proc group_centre {sinks} {
  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    lassign [sink_point $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
}

# Group the sinks into leaves, and the leaves into branches: a list of
# branches, each a list of leaves, each a list of sinks
proc leaf_branches {sinks} {
  global leaf_limit leaf_diameter branch_limit branch_diameter
  set leaves [split_points [lmap iterm $sinks {list $iterm {*}[sink_point $iterm]}] $leaf_limit $leaf_diameter]
  set centres [lmap leaf $leaves {list $leaf {*}[group_centre $leaf]}]
  return [split_points $centres $branch_limit $branch_diameter]
}

# Place a cell with its centre at a point
proc place_at {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Create a cell driving a new clock net, its inputs joined to given nets
proc create_driver {master name input_nets output_pin} {
  global block
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    fail "could not create $name"
  }
  dict for {pin net} $input_nets {
    [$inst findITerm $pin] connect $net
  }
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$inst findITerm $output_pin] connect $net
  return $inst
}

# Drive each leaf of a branch from its own leaf buffer behind the branch
# buffer, and place the branch buffer and its driver at the centre of the
# leaves
proc build_branch {driver driver_net branch prefix} {
  global leaf_buffer branch_buffer
  set master [[ord::get_db] findMaster $leaf_buffer]
  set branch_inst [create_driver [[ord::get_db] findMaster $branch_buffer] ${prefix}_branch [dict create A $driver_net] X]
  set branch_net [[$branch_inst findITerm X] getNet]
  set sum_x 0
  set sum_y 0
  set index 0
  foreach leaf $branch {
    set buffer [create_driver $master ${prefix}_$index [dict create A $branch_net] X]
    set leaf_net [[$buffer findITerm X] getNet]
    foreach iterm $leaf {
      $iterm disconnect
      $iterm connect $leaf_net
    }
    lassign [group_centre $leaf] x y
    place_at $buffer $x $y
    incr sum_x $x
    incr sum_y $y
    incr index
  }
  place_at $branch_inst [expr {$sum_x / $index}] [expr {$sum_y / $index}]
  place_at $driver [expr {$sum_x / $index}] [expr {$sum_y / $index}]
  return [expr {$index + 1}]
}

# Give each clock gate of the top a copy for each branch of its flip-flops.
# Each copy drives leaf buffers, so that few gate cells are clocked at every
# edge and the scan enable reaches few test enables.
proc split_clock_gates {} {
  global block
  set gates 0
  set copies 0
  set leaves 0
  foreach gate [$block getInsts] {
    set master [$gate getMaster]
    if {![string match sg13g2_slgcp* [$master getName]]} {
      continue
    }
    set output [[$gate findITerm GCLK] getNet]
    set sinks [leaf_sinks $output]
    if {[llength $sinks] == 0} {
      continue
    }
    set branches [leaf_branches $sinks]
    set inputs [dict create]
    foreach pin {CLK GATE SCE} {
      dict set inputs $pin [[$gate findITerm $pin] getNet]
    }
    incr leaves [build_branch $gate $output [lindex $branches 0] clock_leaf_g${gates}_0]
    set index 1
    foreach branch [lrange $branches 1 end] {
      set copy [create_driver $master "[$gate getName]_copy$index" $inputs GCLK]
      incr leaves [build_branch $copy [[$copy findITerm GCLK] getNet] $branch clock_leaf_g${gates}_$index]
      incr index
      incr copies
    }
    incr gates
  }
  puts "clock gates: $gates in the netlist, $copies copies added, $leaves branch and leaf buffers below them, leaves of at most $::leaf_limit pins"
  return [expr {$gates + $copies}]
}

# Put the registers and SRAMs that hang straight on a clock net behind
# small buffers in place of gates, each with a branch of its own
proc add_leaf_buffers {net prefix} {
  global free_buffer
  set master [[ord::get_db] findMaster $free_buffer]
  set sinks [leaf_sinks $net]
  set branches [leaf_branches $sinks]
  set index 0
  set leaves 0
  foreach branch $branches {
    set driver [create_driver $master ${prefix}_$index [dict create A $net] X]
    incr leaves [build_branch $driver [[$driver findITerm X] getNet] $branch ${prefix}_${index}_leaf]
    incr index
  }
  puts "clock leaves on [$net getName]: $index branches of $leaves buffers for [llength $sinks] register and SRAM clock pins"
  return [expr {$index + $leaves}]
}
