# Chip routing end, shared by the routing and ECO stages

source [file join [file dirname [file dirname [file normalize [info script]]]] common extract.tcl]

# Fill the rows, route in detail and stop on what the router leaves
proc route_with_fill {results name} {
  set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  filler_placement $fill_cells
  global_connect
  check_legal
  detailed_route -output_drc $results/reports/$name.drc -droute_end_iter 64 -verbose 1
  set antenna_faults [check_antennas -report_file $results/reports/$name.antenna.rpt]
  global_connect
  check_supplies {VDD VSS}
  if {[file size $results/reports/$name.drc] > 0 || $antenna_faults > 0} {
    fail "$name left router violations ($results/reports/$name.drc) or $antenna_faults antenna faults"
  }
}

# Write a stage's views before extraction, which drops the router's patches
proc write_routed_views {results stage} {
  write_db $results/$stage.odb
  write_def $results/$stage.def
  write_verilog $results/$stage.v
  write_sdc $results/$stage.sdc
}

# Extract the routed chip as sign-off does (flow/common/extract.tcl), and read
# it back for each corner without the nets between the chip's ports and the
# pad cells. With the database's cuts and one capacitance for both corners, a
# routed tree's skew read 0.519 ns where sign-off found 0.646 ns. Extraction
# also counts the bond pad's metal on the port nets as 1.6 pF of wire, which
# sign-off leaves out, so the clock pad's input edge came out 2.1 ns slow
# instead of 0.3 ns.
proc extract_core {spef} {
  set block [ord::get_db_block]
  set port_nets [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL"} {
      dict set port_nets [$net getName] 1
    }
  }
  set base [file rootname $spef]
  set dropped [extract_signoff_copies $base {slow_1p08V_125C fast_1p32V_m40C} 1 $port_nets]
  puts "extraction: $spef and its corner copies without $dropped port nets of [dict size $port_nets]"
  read_spef -corner slow $base.slow_1p08V_125C.spef
  read_spef -corner fast $base.fast_1p32V_m40C.spef
}

# Report a stage from extracted wires
proc report_extracted {results stage} {
  extract_core $results/$stage.spef
  report_clock_skew -digits 3
  report_stage_timing $results $stage
  tee -quiet -file $results/reports/$stage.hold_fast.rpt {report_checks -path_delay min -scenes fast -group_path_count 20 -digits 3}
  report_worst_slack -min -digits 3
}
