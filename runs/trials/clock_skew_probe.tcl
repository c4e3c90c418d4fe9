# Core clock skew probe
# Trial tool, not part of the flow: it reads a chip database behind its tree
# (DB) or the flat routed chip (scripts/flat_design.tcl) and reports where the
# core clock's insertion delay spreads.

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

foreach name {SDC LANE_LIB} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    fail "$name is not set or not a file"
  }
}
set flat [expr {![info exists ::env(DB)]}]
set repository [file normalize [file join [file dirname [info script]] .. ..]]

# Load the chip
if {$flat} {
  source $repository/scripts/flat_design.tcl
} else {
  if {![file isfile $::env(DB)]} {
    fail "missing $::env(DB)"
  }
  set flow_dir $repository/flow
  source $flow_dir/common/kit.tcl
  source $flow_dir/common/checks.tcl
  source $flow_dir/common/timing.tcl
  source $flow_dir/top/corners.tcl

  # Read the slow corner alone, so that early arrivals are not the fast corner's
  read_db $::env(DB)
  read_kit_liberty slow_1p08V_125C 1
  read_liberty $::env(LANE_LIB)
  read_sdc_after_tree $::env(SDC)
  set_kit_wires
  estimate_parasitics -placement
}
set out [open $::env(OUT) w]
proc say {text} {
  puts $text
  puts $::out $text
}

# Read the lane's clock insertion from its Liberty view
set handle [open $::env(LANE_LIB)]
set liberty [read $handle]
close $handle
if {![regexp {lu_table_template\(template_5\) \{\s*variable_1 : input_net_transition;\s*index_1\("([^"]+)"\)} $liberty - index]} {
  fail "no slew index for the lane's clock tree path"
}
set index [split $index ,]
set insertion [dict create]
foreach side {min max} {
  if {![regexp "timing_type : ${side}_clock_tree_path;\\s*cell_rise\\(template_5\\) \\x7b\\s*values\\(\"(\[^\"\]+)\"\\)" $liberty - values]} {
    fail "no ${side}_clock_tree_path in $::env(LANE_LIB)"
  }
  dict set insertion $side [split $values ,]
}
proc lane_insertion {side slew} {
  set values [dict get $::insertion $side]
  for {set i 1} {$i < [llength $::index]} {incr i} {
    set low [lindex $::index [expr {$i - 1}]]
    set high [lindex $::index $i]
    if {$slew <= $high || $i == [llength $::index] - 1} {
      set share [expr {($slew - $low) / ($high - $low)}]
      set first [lindex $values [expr {$i - 1}]]
      return [expr {$first + $share * ([lindex $values $i] - $first)}]
    }
  }
}

# Sort the clock pins of clk into groups
set groups [dict create]
proc add {group pin early late} {
  if {[dict exists $::groups $group]} {
    lassign [dict get $::groups $group] count low high
    dict set ::groups $group [list [incr count] [expr {min($low, $early)}] [expr {max($high, $late)}]]
  } else {
    dict set ::groups $group [list 1 $early $late]
  }
}
proc arrival {pin side} {
  set value [get_property $pin arrival_${side}_rise]
  if {$value eq "" || $value in {INF -INF}} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  return $value
}
proc collect {} {
  set ::groups [dict create]
  set ::top_pins {}
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {$clocks ne "clk" || [regexp {/(A_CLK|clk)$} $name]} {
      continue
    }
    if {[regexp {^(gen_lane\[\d\]\.u_lane)/} $name - lane]} {
      add "$lane registers" $pin [arrival $pin min] [arrival $pin max]
    } else {
      add "top registers" $pin [arrival $pin min] [arrival $pin max]
      lappend ::top_pins $pin
    }
  }
  foreach pin [get_pins -hierarchical */A_CLK] {
    add "SRAM clock pins" $pin [arrival $pin min] [arrival $pin max]
  }
  if {!$::flat} {
    foreach pin [get_pins -hierarchical gen_lane*/clk] {
      set early [arrival $pin min]
      set late [arrival $pin max]
      set slew [get_property $pin slew_max]
      add "lane clock pins" $pin $early $late
      set lane [regsub {/clk$} [get_full_name $pin] ""]
      add "$lane registers (Liberty)" $pin [expr {$early + [lane_insertion min $slew]}] [expr {$late + [lane_insertion max $slew]}]
    }
  } else {
    foreach lane [get_cells -filter "ref_name == trk_lane" *] {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} [get_full_name $lane]]/clkbuf_0_clk/A]
      if {[llength $pin] != 1} {
        fail "no clock entry buffer in [get_full_name $lane]"
      }
      add "lane clock pins" $pin [arrival $pin min] [arrival $pin max]
    }
  }
  if {[dict size $::groups] == 0} {
    fail "no clock pin of clk found"
  }
}
proc report_groups {title} {
  say "$title"
  say [format "%-38s %6s %8s %8s %8s" group pins "min ns" "max ns" spread]
  set low 1e9
  set high -1e9
  foreach group [lsort [dict keys $::groups]] {
    lassign [dict get $::groups $group] count early late
    say [format "%-38s %6d %8.3f %8.3f %8.3f" $group $count $early $late [expr {$late - $early}]]
    if {[string match "*registers*" $group] || $group eq "SRAM clock pins"} {
      set low [expr {min($low, $early)}]
      set high [expr {max($high, $late)}]
    }
  }
  say [format "skew at the registers and SRAMs: %.3f to %.3f ns, %.3f ns" $low $high [expr {$high - $low}]]
  say ""
}

# Report insertion with the constraints' derates, then without them
collect
report_groups "clk insertion, rising edge, derates of the constraints"
foreach side {early late} {
  foreach kind {-cell_delay -net_delay} {
    set_timing_derate -$side $kind 1.0
  }
}
collect
report_groups "clk insertion, rising edge, no derates"

# Count the tree's stages from each top register back to the clock pad
if {!$flat} {
  set levels [dict create]
  set late_pins {}
  foreach pin $::top_pins {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set iterm [$inst findITerm CLK]
    set depth 0
    set leaf ""
    while {1} {
      set net [$iterm getNet]
      if {$leaf eq ""} {
        set leaf $net
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || $driver eq ""} {
        break
      }
      set cell [$driver getInst]
      if {[[$cell getMaster] isPad]} {
        break
      }
      incr depth
      set iterm [$cell findITerm A]
      if {$iterm eq "NULL" || $depth > 40} {
        break
      }
    }
    set late [arrival $pin max]
    if {[dict exists $levels $depth]} {
      lassign [dict get $levels $depth] count low high
      dict set levels $depth [list [incr count] [expr {min($low, $late)}] [expr {max($high, $late)}]]
    } else {
      dict set levels $depth [list 1 $late $late]
    }
    lappend late_pins [list $late [get_full_name $pin] $depth [$leaf getName]]
  }
  say "top registers by cells between the clock pad and the register, no derates"
  say [format "%6s %9s %8s %8s" cells registers "min ns" "max ns"]
  foreach depth [lsort -integer [dict keys $levels]] {
    lassign [dict get $levels $depth] count low high
    say [format "%6d %9d %8.3f %8.3f" $depth $count $low $high]
  }
  say ""

  # Name the leaves that carry an SRAM clock pin
  set sram_leaves [dict create]
  foreach pin [get_pins -hierarchical */A_CLK] {
    set iterm [sta::sta_to_db_pin $pin]
    dict set sram_leaves [[$iterm getNet] getName] [get_full_name $pin]
  }
  say "ten latest top registers, no derates"
  foreach entry [lrange [lsort -real -decreasing -index 0 $late_pins] 0 9] {
    lassign $entry late name depth leaf
    set note [expr {[dict exists $sram_leaves $leaf] ? " (leaf also clocks [dict get $sram_leaves $leaf])" : ""}]
    say [format "%8.3f  %2d cells  %s on %s%s" $late $depth $name $leaf $note]
  }
  say ""
}

# Restore the derates and list the worst setup paths of clk with their clocks
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Read every path before asking for pin arrivals, which start a new search
# and free the path ends found so far
proc path_rows {ends} {
  set found {}
  foreach end $ends {
    if {[get_name [get_property $end startpoint_clock]] ne "clk" || [get_name [get_property $end endpoint_clock]] ne "clk"} {
      continue
    }
    set full [lreverse [[$end path] pins]]
    set first [get_property [lindex [get_property $end points] 0] pin]
    set at [lsearch -exact $full $first]
    set clock_pin [expr {$at >= 1 ? [lindex $full [expr {$at - 1}]] : ""}]
    lappend found [list [get_property $end slack] [expr {[$end target_clk_delay] * 1e9}] [expr {[$end check_crpr] * 1e9}] \
                     $clock_pin [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
  set rows {}
  foreach entry $found {
    lassign $entry slack capture crpr clock_pin start end
    set launch [expr {$clock_pin eq "" ? 0.0 : [get_property $clock_pin arrival_max_rise]}]
    lappend rows [list $slack [expr {$capture - $launch}] $crpr $start $end]
  }
  return $rows
}

proc say_rows {title rows} {
  say $title
  foreach row [lsort -real -index 0 $rows] {
    lassign $row slack skew crpr start end
    say [format "%7.3f %7.3f %6.3f %7.3f  %s -> %s" $slack $skew $crpr [expr {$skew + $crpr}] $start $end]
  }
  say ""
}
set rows [path_rows [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]]
if {[llength $rows] == 0} {
  fail "no setup path of clk found"
}
say_rows "worst setup paths of clk: slack, skew (capture minus launch), CRPR, skew less CRPR" $rows

# Follow the endpoints of other runs' worst paths, where given
if {[info exists ::env(ENDPOINTS)]} {
  set rows {}
  foreach name $::env(ENDPOINTS) {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $pin] != 1} {
      fail "no pin $name"
    }
    lappend rows {*}[path_rows [find_timing_paths -path_delay max -to $pin -endpoint_path_count 1]]
  }
  say_rows "given endpoints: slack, skew, CRPR, skew less CRPR" $rows
}
close $out
puts "wrote $::env(OUT)"
