# Stage checks

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

# Read the constraints and stop on any warning, such as a name that matches nothing
proc read_sdc_strict {file} {
  tee -variable log [list read_sdc $file]
  if {[regexp -nocase {warning|error} $log]} {
    fail "constraints in $file do not all apply"
  }
  puts "constraints read: $file"
}

# Stop on unconstrained endpoints, unclocked registers and loops
proc check_constraints {} {
  set checks {-unconstrained_endpoints -no_clock -generated_clocks -loops}
  tee -variable log [list check_setup {*}$checks]
  if {[string trim $log] ne ""} {
    check_setup -verbose {*}$checks
    fail "constraint check"
  }
  puts "constraint check clean"
}

# Stop on a supply pin off its net or a supply net in pieces
proc check_supplies {nets} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        puts "open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr open
      }
    }
  }
  if {$open > 0} {
    fail "$open supply pins unconnected"
  }
  foreach net $nets {
    if {[catch {check_power_grid -net $net} result]} {
      fail "supply net $net: $result"
    }
  }
  puts "supplies connected: $nets"
}

# Stop on overlaps and cells or macros off their sites
proc check_legal {} {
  if {[catch {check_placement -verbose} result]} {
    fail "placement: $result"
  }
  puts "placement legal"
}
