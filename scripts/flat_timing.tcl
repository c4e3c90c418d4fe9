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
if {$setup < 0 || $hold < 0} {
  puts "FAIL: $line"
  exit 1
}
