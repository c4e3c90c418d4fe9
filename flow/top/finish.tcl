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

# Extract the routed chip as sign-off does, and read it back for each corner
# without the nets between the chip's ports and the pad cells. Sign-off
# gives each cut the technology LEF's resistance, where the database holds a
# tenth of it, and scales the capacitance by 1.12 at the slow corner and by
# 0.88 at the fast one. With the database's cuts and one capacitance for
# both corners, a routed tree's skew read 0.519 ns where sign-off found
# 0.646 ns. Extraction also counts the bond pad's metal on the port nets as
# 1.6 pF of wire, which sign-off leaves out, so the clock pad's input edge
# came out 2.1 ns slow instead of 0.3 ns.
proc extract_core {spef} {
  set block [ord::get_db_block]
  foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef.full
  set port_nets [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL"} {
      dict set port_nets [$net getName] 1
    }
  }
  set base [file rootname $spef]
  set scales {"" 1 slow_1p08V_125C 1.12 fast_1p32V_m40C 0.88}
  set outputs {}
  foreach {corner scale} $scales {
    lappend outputs [open [expr {$corner eq "" ? $spef : "$base.$corner.spef"}] w] $scale
  }
  set input [open $spef.full r]
  set names [dict create]
  set skip 0
  set dropped 0
  while {[gets $input line] >= 0} {
    if {[regexp {^\*(\d+) (\S+)$} $line - index name]} {
      dict set names "*$index" [string map {\\ ""} $name]
    } elseif {[regexp {^\*D_NET (\S+) } $line - key]} {
      set name [expr {[dict exists $names $key] ? [dict get $names $key] : $key}]
      set skip [dict exists $port_nets $name]
      incr dropped $skip
    }
    if {!$skip} {
      foreach {output scale} $outputs {
        if {[string match "\*C_UNIT *" $line]} {
          puts $output "*C_UNIT $scale PF"
        } else {
          puts $output $line
        }
      }
    }
    if {$skip && [string match "\*END*" $line]} {
      set skip 0
    }
  }
  close $input
  foreach {output scale} $outputs {
    close $output
  }
  file delete $spef.full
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
