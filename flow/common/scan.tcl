# Scan swap and stitch

# Scan twins of the kit's flops. Every plain flop of the kit has a reset pin, so
# registers without a reset come out of synthesis as these with RESET_B tied high.
set scan_twins {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_buffer sg13g2_buf_2

# List the scan flops of the block
proc scan_flops {} {
  global scan_twins
  set masters [dict values $scan_twins]
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $masters} {
      lappend flops $inst
    }
  }
  return $flops
}

# Find the net on the core side of a port, behind its pad where it has one
proc core_net {port_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "no port $port_name"
  }
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isPad]} {
      continue
    }
    foreach core_pin {p2c c2p} {
      set pad_iterm [$inst findITerm $core_pin]
      if {$pad_iterm ne "NULL"} {
        set core [$pad_iterm getNet]
        if {$core eq "NULL"} {
          set core [odb::dbNet_create $block "${port_name}_core"]
          $pad_iterm connect $core
        }
        return $core
      }
    }
  }
  return $net
}

# Replace each plain flop by its scan twin, with the test enable on enable_net.
# The database cannot swap masters with different pins, so each twin is made
# anew, takes over the connections by pin name and then the flop's name.
proc scan_swap_flops {enable_net} {
  global scan_twins
  set db [ord::get_db]
  set block [ord::get_db_block]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master_name]} {
      continue
    }
    set name [$inst getName]
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master_name]] "${name}_scan"]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        set pin [[$iterm getMTerm] getName]
        $iterm disconnect
        [$twin findITerm $pin] connect $net
      }
    }
    [$twin findITerm SCE] connect $enable_net
    odb::dbInst_destroy $inst
    $twin rename $name
    incr swapped
  }
  return $swapped
}

# Give an instance's centre in database units
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Sort instances along x (axis 0) or y (axis 1)
proc sort_by_axis {insts axis order} {
  set keyed {}
  foreach inst $insts {
    lappend keyed [list [lindex [inst_center $inst] $axis] $inst]
  }
  return [lmap item [lsort -integer -$order -index 0 $keyed] {lindex $item 1}]
}

# Split a list into runs whose lengths differ by one at most
proc split_even {items count} {
  set runs {}
  set total [llength $items]
  set start 0
  for {set run 1} {$run <= $count} {incr run} {
    set end [expr {($total * $run) / $count}]
    lappend runs [lrange $items $start [expr {$end - 1}]]
    set start $end
  }
  return $runs
}

# Order instances in strips across the axis, each strip walked along the axis
# in the direction opposite to the one before
proc snake_order {insts axis strip_width start_order} {
  set across [expr {1 - $axis}]
  set strips [dict create]
  foreach inst $insts {
    set index [expr {[lindex [inst_center $inst] $across] / $strip_width}]
    dict lappend strips $index $inst
  }
  set ordered {}
  set order $start_order
  foreach index [lsort -integer [dict keys $strips]] {
    lappend ordered {*}[sort_by_axis [dict get $strips $index] $axis $order]
    set order [expr {$order eq "increasing" ? "decreasing" : "increasing"}]
  }
  return $ordered
}

# Give the net of an output pin, making one if the pin is open
proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

# Move an input pin onto a net
proc reconnect {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Drive a net from source through a new buffer, and remove the old drivers with
# whatever fed only them, such as the tie cells of the scan outputs
proc drive_from {net source name} {
  global scan_buffer
  set block [ord::get_db_block]
  set dead {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend dead [$iterm getInst]
      $iterm disconnect
    }
  }
  while {[llength $dead] > 0} {
    set inst [lindex $dead 0]
    set dead [lrange $dead 1 end]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      if {[llength [$input getBTerms]] > 0} {
        continue
      }
      set loads 0
      set drivers {}
      foreach iterm [$input getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        } else {
          lappend drivers [$iterm getInst]
        }
      }
      if {$loads == 0} {
        lappend dead {*}$drivers
        odb::dbNet_destroy $input
      }
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_buffer] $name]
  [$buffer findITerm A] connect $source
  [$buffer findITerm X] connect $net
  return $buffer
}

# Chain the flops in order from start_net, and give the net of the last Q
proc chain_flops {start_net flops} {
  set net $start_net
  foreach flop $flops {
    reconnect [$flop findITerm SCD] $net
    set net [output_net [$flop findITerm Q]]
  }
  return $net
}
