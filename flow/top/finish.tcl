# Chip routing end, shared by the routing and ECO stages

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

# Report a stage from extracted wires
proc report_extracted {results stage} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $results/$stage.spef
  read_spef $results/$stage.spef
  report_clock_skew -digits 3
  report_stage_timing $results $stage
  tee -quiet -file $results/reports/$stage.hold_fast.rpt {report_checks -path_delay min -scenes fast -group_path_count 20 -digits 3}
  report_worst_slack -min -digits 3
}
