# Clock latency and skew across the levels

source [file join [file dirname [info script]] flat_design.tcl]

# Report path skew, which also counts the gating checks at the lane clock gates
report_clock_skew -setup -digits 3
report_clock_skew -hold -digits 3

# Take each clock's insertion delay at the registers and macros of every
# level from the latency report, on the rising edge that they all use
tee -variable latency_report {report_clock_latency -digits 3}
set clock ""
set edge ""
set spreads [dict create]
foreach line [split $latency_report "\n"] {
  if {[regexp {^Clock (\S+)} $line - name]} {
    set clock $name
  } elseif {[regexp {^(rise|fall) -> } $line - edge]} {
  } elseif {$edge eq "rise" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency} $line - early late]} {
    dict set spreads $clock [list $early $late]
  }
}
if {[dict size $spreads] == 0} {
  puts "FAIL: no clock reaches a register"
  exit 1
}

# Split the insertion delay by level, each lane instance apart from the top
set levels [dict create]
foreach pin [all_registers -clock_pins] {
  set level top
  regexp {^(.*\.u_lane)/} [get_full_name $pin] - level
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  foreach clock [get_property $pin clocks] {
    set key [list [get_name $clock] $level]
    if {[dict exists $levels $key]} {
      lassign [dict get $levels $key] count low high
      dict set levels $key [list [incr count] [expr {min($low, $early)}] [expr {max($high, $late)}]]
    } else {
      dict set levels $key [list 1 $early $late]
    }
  }
}
puts [format "%-9s %-20s %9s %9s %9s" clock level registers "min ns" "max ns"]
foreach key [lsort [dict keys $levels]] {
  lassign [dict get $levels $key] count low high
  puts [format "%-9s %-20s %9d %9.3f %9.3f" {*}$key $count $low $high]
}

# Hold each clock's spread of insertion delay to a share of its period, and
# the core clock's to its own limit in ns
set limit_pct $::env(SKEW_LIMIT_PCT)
set core_clock $::env(CORE_CLOCK)
set core_limit $::env(CORE_SKEW_LIMIT_NS)
if {![string is double -strict $core_limit] || $core_limit <= 0} {
  puts "FAIL: no skew limit for the core clock $core_clock: '$core_limit'"
  exit 1
}
if {![dict exists $spreads $core_clock]} {
  puts "FAIL: the core clock $core_clock reaches no register"
  exit 1
}
set failed 0
dict for {name latency} $spreads {
  lassign $latency early late
  set period [get_property [get_clocks $name] period]
  set spread [expr {$late - $early}]
  set percent [expr {100.0 * $spread / $period}]
  puts [format "clock %-9s insertion %.3f to %.3f ns, skew %.3f ns (%.1f%% of %.3f ns)" $name $early $late $spread $percent $period]
  if {$percent > $limit_pct} {
    puts "FAIL: clock $name spreads by more than $limit_pct% of its period"
    incr failed
  }
  # The limit is a figure to 1 ps, so the skew is compared at 1 ps too
  if {$name eq $core_clock} {
    if {[format %.3f $spread] > $core_limit} {
      puts [format "FAIL: core clock %s skew %.3f ns above its limit of %.3f ns" $name $spread $core_limit]
      incr failed
    } else {
      puts [format "core clock %s skew %.3f ns within its limit of %.3f ns" $name $spread $core_limit]
    }
  }
}
if {$failed > 0} {
  puts "FAIL: $failed clock limits missed"
  exit 1
}
puts "clock report: every clock within $limit_pct% of its period, the core clock within $core_limit ns"
