# Supply grid shapes and supply pads of one level

if {![file exists $::env(DB)]} {
  puts "FAIL: missing $::env(DB)"
  exit 1
}
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {box} {
  global dbu
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
}

# Count the cuts of a via from its parameters or its boxes
proc via_cuts {sbox} {
  set via [$sbox getBlockVia]
  if {$via ne "NULL" && [$via hasParams]} {
    set params [$via getViaParams]
    return [list [[$params getCutLayer] getName] [expr {[$params getNumCutRows] * [$params getNumCutCols]}]]
  }
  if {$via eq "NULL"} {
    set via [$sbox getTechVia]
  }
  set cuts 0
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
      set cut_layer [$layer getName]
      incr cuts
    }
  }
  return [list $cut_layer $cuts]
}

set out [open $::env(SHAPES) w]
set counts [dict create]

# Write every supply wire and via
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        lassign [via_cuts $sbox] cut_layer cuts
        puts $out "via $name $cut_layer [microns $sbox] $cuts"
        dict incr counts vias
      } else {
        puts $out "wire $name [[$sbox getTechLayer] getName] [microns $sbox]"
        dict incr counts wires
      }
    }
  }
}

# Write the supply pin shapes of standard cells, macros, pads and pad ring
# cells, on which the grid's own pieces end: the power solver also runs
# current through each cell's supply pin from the rail to the pin's nodes
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set transform [$inst getTransform]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
          continue
        }
        set rect [$box getBox]
        $transform apply $rect
        puts $out "wire [$net getName] [$layer getName] [microns $rect]"
        dict incr counts pin_shapes
      }
    }
  }
}

# Write each supply pad with the net that its bond pad brings in, which the
# kit names at the end of the cell name (sg13g2_IOPadVdd for VDD)
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "PAD_POWER"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [regexp -nocase "IOPad[$net getName]\$" [$master getName]]} {
      # Take in the pad's bond pad, where the supply enters
      set box [microns [$inst getBBox]]
      set bond [$block findInst "IO_BOND_[$inst getName]"]
      if {$bond ne "NULL"} {
        lassign $box x0 y0 x1 y1
        lassign [microns [$bond getBBox]] bond_x0 bond_y0 bond_x1 bond_y1
        set box [list [expr {min($x0, $bond_x0)}] [expr {min($y0, $bond_y0)}] [expr {max($x1, $bond_x1)}] [expr {max($y1, $bond_y1)}]]
      }
      puts $out "pad [$net getName] [$inst getName] $box [$master getName]"
      dict incr counts pads
    }
  }
}
close $out
puts "grid shapes of [$block getName]: $counts, in $::env(SHAPES)"
