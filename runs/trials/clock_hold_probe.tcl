# Hold at the SRAM inputs behind a trial tree
# Trial tool, not part of the flow: it reads a chip database behind its tree
# (DB) at both corners and counts the fast-corner hold endpoints under the
# clock step's 0.1 ns margin.

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

foreach name {DB SDC LANE_VIEWS} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    fail "$name is not set or missing"
  }
}
set flow_dir [file normalize [file join [file dirname [info script]] .. .. flow]]
source $flow_dir/common/kit.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/common/timing.tcl
source $flow_dir/top/corners.tcl

# Load the chip at both corners
read_db $::env(DB)
read_chip_corners $::env(LANE_VIEWS)
read_sdc_after_tree $::env(SDC)
set_kit_wires
estimate_parasitics -placement

# Count hold endpoints under the margin
proc count_hold {title ends} {
  if {[llength $ends] == 0} {
    fail "no hold path for $title"
  }
  set worst 1e9
  set under 0
  foreach end $ends {
    set slack [get_property $end slack]
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0.1} {
      incr under
    }
  }
  puts [format "hold, fast, %s: worst %.3f ns, %d of %d endpoints under 0.1 ns" $title $worst $under [llength $ends]]
}
set pins [get_pins -hierarchical {*u_macro/A_DIN* *u_macro/A_ADDR* *u_macro/A_WEN* *u_macro/A_MEN* *u_macro/A_REN* *u_macro/A_BM*}]
if {[llength $pins] == 0} {
  fail "no SRAM input pin found"
}
count_hold "SRAM inputs" [find_timing_paths -path_delay min -to $pins -group_path_count 2000 -endpoint_path_count 1 -corner fast]
count_hold "all endpoints" [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 -corner fast]
