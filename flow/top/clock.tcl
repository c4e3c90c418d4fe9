# Chip clock tree

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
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

# Give every leaf of the tree at most 8 clock pins behind a leaf buffer, and
# drive up to 4 leaf buffers from a gate copy, or on the clock nets
# themselves from a branch buffer level with the gates. The SRAM clock pins
# are ordinary sinks among the registers that capture their data.
source $flow_dir/top/clock_leaves.tcl
set root_nets {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match sg13g2_slgcp* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  # Skip the spare flip-flops' tie nets
  if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[is_leaf_sink $iterm] || ([string match sg13g2_slgcp* [[[$iterm getInst] getMaster] getName]]
                                  && [[$iterm getMTerm] getName] eq "CLK")} {
      lappend root_nets $net
      break
    }
  }
}
set gates [split_clock_gates]
set leaves 0
set index 0
foreach net $root_nets {
  incr leaves [add_leaf_buffers $net clock_leaf_$index]
  incr index
}
detailed_placement
puts "clock leaves: $gates gates and $leaves buffers below [llength $root_nets] clock nets"

# Build the trees above the leaves, on the clock nets alone, so that no
# leaf gets a level of its own. The kit's fanout limit of 8 binds clock nets
# too. The lanes are sinks with their own latency from their timing views.
# The tree builder spends skew on timing up to its bound, so the bound is
# held at 0.05 ns. With 0.15 ns the routed chip's skew was 0.835 ns, with
# 0.05 ns 0.713 ns, for the same routed setup slack.
set root_names [lmap net $root_nets {$net getName}]
puts "clock nets for the tree builder: $root_names"
clock_tree_synthesis -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
  -sink_clustering_size 8 -sink_clustering_max_diameter 60 -max_skew 0.05 -clk_nets $root_names
set_propagated_clock [all_clocks]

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
report_stage_timing $results 4_1_clock
tee -quiet -file $results/reports/4_1_clock.hold_fast.rpt {report_checks -path_delay min -scenes fast -group_path_count 20 -digits 3}
report_worst_slack -min -digits 3
check_supplies {VDD VSS}
check_legal

write_db $results/4_1_clock.odb
