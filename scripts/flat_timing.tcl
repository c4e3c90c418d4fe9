# Flat chip timing

source [file join [file dirname [info script]] flat_design.tcl]
set mode $::env(MODE)
set report $::env(REPORT)

# Write the worst setup and hold paths
report_checks -path_delay max -format full_clock_expanded -digits 3 > $report
report_checks -path_delay min -format full_clock_expanded -digits 3 >> $report
report_checks -path_delay max -group_path_count 20 -format end -digits 3 >> $report
report_checks -path_delay min -group_path_count 20 -format end -digits 3 >> $report

report_checks -path_delay max -format short
report_checks -path_delay min -format short

# Worst slack of each interface from its pads to its first registers, or
# from its last registers to its pads, for the budget table of the pad ring.
# A port held by case analysis in this mode has no path, and is written so.
if {[info exists ::env(INTERFACES)]} {
  set interfaces {
    sample_bus   from {samp_i[*] samp_q[*] samp_ovf}
    spi_inputs   from {spi_mosi spi_cs_n}
    spi_output   to   {spi_miso}
    irq_status   to   {irq status[*]}
    scan_inputs  from {scan_in[*]}
    scan_enable  from {scan_en}
    scan_outputs to   {scan_out[*]}
  }
  # The shift mode holds scan_en at 1 by case analysis, as sign-off does. Its
  # edges between shift and capture are timed here with the case taken off,
  # against the scan clock like the scan inputs, and the case is then set again.
  proc interface_slack {side ports check delay} {
    set ends [find_timing_paths -$side $ports -path_delay $delay -group_path_count 100000 \
                -endpoint_path_count 1 -unique_paths_to_endpoint]
    set worst ""
    foreach end $ends {
      set slack [get_property $end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    return [list $worst [llength $ends]]
  }
  set table [open $::env(INTERFACES) w]
  puts $table "interface,mode,corner,check,slack_ns,paths"
  foreach {name side pattern} $interfaces {
    set ports [get_ports $pattern]
    if {[llength $ports] == 0} {
      puts "FAIL: no ports $pattern"
      exit 1
    }
    set released 0
    if {$name eq "scan_enable" && $mode eq "shift"} {
      unset_case_analysis $ports
      set released 1
    }
    foreach {check delay} {setup max hold min} {
      lassign [interface_slack $side $ports $check $delay] worst count
      if {$worst eq ""} {
        puts $table "$name,$mode,$corner,$check,none,0"
      } else {
        puts $table [format "%s,%s,%s,%s,%.3f,%d" $name $mode $corner $check $worst $count]
      }
    }
    if {$released} {
      set_case_analysis 1 $ports
    }
  }
  close $table
  puts "interfaces: $::env(INTERFACES)"
}

set setup [worst_slack -max]
set hold [worst_slack -min]
set line [format "flat timing %s %s: setup %.3f ns, hold %.3f ns (%s parasitics, %s clocks)" \
  $mode $corner $setup $hold $::env(PARASITICS) $::env(CLOCKS)]
puts $line
puts "paths: $report"

# Time the core reset's assertion at the track-table SRAMs. The core
# synchronizer asserts the reset at a clock edge. The registers that it
# clears must leave the SRAM pins still within that edge's hold time, and the
# reset itself must close every SRAM enable before the next edge. Timing
# arcs from clear pins are off by default, so they are turned on for the
# first check alone.
set reset_failed 0
if {$mode eq "func"} {
  set stages [get_cells {u_reset_core.stage_2*}]
  if {[llength $stages] != 1} {
    puts "FAIL: [llength $stages] cells match u_reset_core.stage_2, expected 1"
    exit 1
  }
  set sram_pins {}
  set enable_pins {}
  foreach macro {ts0 ts1 ts2 history_low history_high} {
    set count 0
    foreach pin [get_pins -of_objects [get_cells u_track_table.u_$macro.u_macro] -filter "direction == input"] {
      set name [get_full_name $pin]
      if {![string match {*A_CLK} $name] && ![string match {*A_BIST_*} $name]} {
        lappend sram_pins $pin
        incr count
      }
      if {[string match {*A_MEN} $name]} {
        lappend enable_pins $pin
      }
    }
    if {$count == 0} {
      puts "FAIL: no input pins found on u_track_table.u_$macro.u_macro"
      exit 1
    }
  }
  if {[llength $enable_pins] != 5} {
    puts "FAIL: [llength $enable_pins] SRAM enable pins found, expected 5"
    exit 1
  }

  # Earliest change at the SRAM pins after the asserting edge
  set ::sta_preset_clear_arcs_enabled 1
  report_checks -from $stages -to $sram_pins -path_delay min -format full_clock_expanded -digits 3 >> $report
  set paths [find_timing_paths -from $stages -to $sram_pins -path_delay min -group_path_count 1]
  set ::sta_preset_clear_arcs_enabled 0
  if {[llength $paths] == 0} {
    puts "FAIL: no path from the core reset synchronizer to the SRAM pins"
    exit 1
  }
  set slack [get_property [lindex $paths 0] slack]
  set endpoint [get_full_name [get_property [lindex $paths 0] endpoint]]
  puts [format "reset assertion at the track-table SRAMs %s: hold %.3f ns at %s" $corner $slack $endpoint]
  if {$slack < 0} {
    set reset_failed 1
  }

  # SRAM enables closed by the next edge
  report_checks -from $stages -to $enable_pins -path_delay max -format full_clock_expanded -digits 3 >> $report
  report_checks -from $stages -to $enable_pins -path_delay min -format full_clock_expanded -digits 3 >> $report
  set line_close "SRAM enables closed by the reset $corner:"
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -from $stages -to $enable_pins -path_delay $delay -group_path_count 5 -endpoint_path_count 1]
    if {[llength $paths] != 5} {
      puts "FAIL: [llength $paths] $check paths from the core reset synchronizer to the 5 SRAM enables"
      exit 1
    }
    set worst [get_property [lindex $paths 0] slack]
    append line_close [format " %s %.3f ns," $check $worst]
    if {$worst < 0} {
      set reset_failed 1
    }
  }
  puts [string trimright $line_close ","]
}

# Share of the one-cycle bound that each step of the reset's release takes,
# for the host rules around a chip reset
if {$mode eq "func"} {
  set release_line "reset release $corner:"
  foreach {step from to} {
    "rst_n pin to the core synchronizer" {get_ports rst_n} {get_pins {u_reset_core.stage_1*/D}}
    "synchronizer to the SPI frame register" {get_cells {u_reset_core.stage_2*}} {get_pins {u_spi.frame*/RESET_B}}
  } {
    set paths [find_timing_paths -from [eval $from] -to [eval $to] -path_delay max -group_path_count 1]
    if {[llength $paths] == 0} {
      puts "FAIL: no path for the reset release step $step"
      exit 1
    }
    append release_line [format " %s %.2f ns," $step [expr {7.518 - [get_property [lindex $paths 0] slack]}]]
  }
  puts "[string trimright $release_line ,] of 7.518 ns each"
}

if {$setup < 0 || $hold < 0} {
  puts "FAIL: $line"
  exit 1
}
if {$reset_failed} {
  puts "FAIL: reset assertion into the track-table SRAMs"
  exit 1
}
