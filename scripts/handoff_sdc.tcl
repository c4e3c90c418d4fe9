# Constraints of one mode for the final netlist

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/common/kit.tcl

foreach file [concat $::env(NETLIST) $::env(SDC) $::env(BLOCK_LIBS)] {
  if {![file exists $file]} {
    puts "FAIL: missing $file"
    exit 1
  }
}

# Link the chip's final netlist with the lane's and the bond pads' timing views
read_kit_liberty slow_1p08V_125C 1
foreach view $::env(BLOCK_LIBS) {
  read_liberty $view
}
read_verilog $::env(NETLIST)
link_design elbe_trk

# Read the mode's constraints, stopping on anything that does not apply to
# this netlist, since write_sdc would drop it without a word
set sdc $::env(SDC)
tee -variable messages "read_sdc $sdc"
if {[regexp -line {^.*(WARNING|ERROR).*$} $messages line]} {
  puts "FAIL: $sdc on $::env(NETLIST): $line"
  exit 1
}

write_sdc -no_timestamp $::env(OUT)
puts "constraints of $::env(SDC) written for $::env(NETLIST) to $::env(OUT)"
