# Chip clock tree trial
# Trial, not part of the flow: the released tree is built by flow/top/clock.tcl.

set flow_dir [file normalize [file join [file dirname [info script]] .. .. flow]]
source $flow_dir/common/kit.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/common/timing.tcl
source $flow_dir/top/corners.tcl
set results $::env(RESULTS)
set lane_views $::env(LANE_VIEWS)

# Read the placed chip at both corners
read_db $results/3_place.odb
read_chip_corners $lane_views
read_sdc_strict $::env(SDC)
set_kit_wires
set_kit_dont_use
set_dont_use {sg13g2_IOPad*}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# List the instances whose master matches a pattern
proc instances_of_master {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Find the first registers behind an SRAM's read data, through logic
proc capture_registers {sram} {
  set frontier {}
  foreach iterm [$sram getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend frontier [$iterm getNet]
    }
  }
  set found {}
  set seen [dict create]
  for {set depth 0} {$depth < 6 && [llength $found] == 0 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {![$load isInputSignal] || [dict exists $seen [$inst getName]]} {
          continue
        }
        dict set seen [$inst getName] 1
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isPad]} {
          continue
        }
        if {[$inst findITerm CLK] ne "NULL"} {
          lappend found $inst
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}

# Count the sinks on a clock net
proc net_sinks {net} {
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr sinks
    }
  }
  return $sinks
}

# Trial settings, each of which can be set back to the released value
set sram_on_tree [expr {[info exists ::env(TRIAL_SRAM_ON_TREE)] ? $::env(TRIAL_SRAM_ON_TREE) : 1}]
set cluster_size [expr {[info exists ::env(TRIAL_CLUSTER_SIZE)] ? $::env(TRIAL_CLUSTER_SIZE) : 8}]
set max_skew [expr {[info exists ::env(TRIAL_MAX_SKEW)] ? $::env(TRIAL_MAX_SKEW) : 0.15}]
puts "trial: SRAM clock pins on the tree $sram_on_tree, clusters of $cluster_size, max skew $max_skew ns"

# Take the SRAM clock pins off the clock only as the released tree does
set sram_clocks [dict create]
if {!$sram_on_tree} {
  foreach sram [instances_of_master RM_IHPSG13_*] {
    set pin [$sram findITerm A_CLK]
    dict set sram_clocks [$sram getName] [list $pin [capture_registers $sram]]
    $pin disconnect
  }
}
puts "SRAM clock pins held off the tree: [dict size $sram_clocks]"

# Build the trees, with the SRAM clock pins as sinks balanced with the
# registers. The kit's fanout limit of 8 binds clock nets too. The lanes are
# sinks with their own latency from their timing views.
clock_tree_synthesis -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
  -sink_clustering_size $cluster_size -sink_clustering_max_diameter 60 -max_skew $max_skew
set_propagated_clock [all_clocks]

# Hang each SRAM clock pin held off on the leaf that clocks most of its capture registers
dict for {name entry} $sram_clocks {
  lassign $entry pin registers
  set leaves [dict create]
  foreach register $registers {
    set net [[$register findITerm CLK] getNet]
    if {$net ne "NULL" && [net_sinks $net] < 8} {
      dict incr leaves [$net getName]
    }
  }
  if {[dict size $leaves] == 0} {
    fail "SRAM $name: no leaf with room among [llength $registers] capture registers"
  }
  set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]
  $pin connect [$block findNet $leaf]
  puts "SRAM $name clocked from $leaf with [dict get $leaves $leaf] of [llength $registers] capture registers"
}

# Buffer scan_en, which case analysis keeps out of repair. The kit's fanout
# limit of 8 then holds on every scan flop's test enable.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
detailed_placement

# Size up the buffers behind the SRAM read pins and keep them so. The kit's
# Liberty gives A_DOUT a load limit of 6.4e-14 pF, 64 fF written in farads,
# which no load meets, so repair brings these buffers back to their smallest
# size on paths that start 5.5 ns late.
set read_buffers 0
foreach sram [instances_of_master RM_IHPSG13_*] {
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {[$load isInputSignal] && [[$inst getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2}} {
        replace_cell [$inst getName] sg13g2_buf_4
        $inst setDoNotTouch 1
        incr read_buffers
      }
    }
  }
}
puts "SRAM read buffers sized up: $read_buffers"
detailed_placement

# Read the constraints again, so that port delays count from the built tree
read_sdc_after_tree $::env(SDC)
report_clock_skew -digits 3
report_clock_latency -digits 3

# Keep the tree before repair, for comparison
write_db $results/4_0_tree.odb

# Repair setup, then hold at the fast corner. The margin of 0.1 ns covers the
# SRAM inputs, whose hold the kit's fast view characterizes at -55 C.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.1
detailed_placement
global_connect

# Add a diode on a net at a place, for the legalizer to settle
proc add_diode {net x y} {
  global block diode_master diode_count
  set diode [odb::dbInst_create $block $diode_master "lane_antenna_$diode_count"]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr diode_count
}

# Protect the lane boundary with diodes. The lane abstract carries no antenna
# figures, so neither the router nor its checks see a lane input gate on a top
# net, nor a top gate whose only driver sits in a lane and joins high up.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_width [$diode_master getWidth]
set diode_count 0
set lane_gates 0
set keepout [expr {round(4.8 * $dbu)}]
foreach lane [instances_of_master trk_lane] {
  set box [$lane getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set pin [$iterm getBBox]
      set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      if {[$pin xMin] < $middle} {
        add_diode $net [expr {[$box xMin] - $keepout - $diode_width}] $y
      } else {
        add_diode $net [expr {[$box xMax] + $keepout}] $y
      }
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        set inst [$load getInst]
        set master [$inst getMaster]
        if {![$load isInputSignal] || [$master isBlock] || [$master isPad]} {
          continue
        }
        lassign [$inst getLocation] x y
        add_diode $net $x $y
        incr lane_gates
      }
    }
  }
}
puts "lane antenna diodes: $diode_count, of which $lane_gates beside gates driven by a lane"
detailed_placement
global_connect

# Report the chip behind its tree
estimate_parasitics -placement
report_clock_skew -digits 3
report_clock_latency -digits 3
report_stage_timing $results 4_1_clock
tee -quiet -file $results/reports/4_1_clock.hold_fast.rpt {report_checks -path_delay min -scenes fast -group_path_count 20 -digits 3}
report_worst_slack -min -digits 3
check_supplies {VDD VSS}
check_legal

write_db $results/4_1_clock.odb
