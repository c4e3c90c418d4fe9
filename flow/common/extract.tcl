# Extraction as the sign-off extracts
#
# The sign-off gives each cut the technology LEF's resistance, where the
# database holds a tenth of it, and scales the capacitance of one extraction
# by corner: 1.12 at the slow corner, 1.0 at the typical one and 0.88 at the
# fast one.
set ::signoff_cut_ohms {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set ::signoff_corner_scales {slow_1p08V_125C 1.12 typ_1p20V_25C 1.0 fast_1p32V_m40C 0.88}

# Extract the routed block once and write one SPEF for each of the named
# corners, BASE.CORNER.spef, and BASE.spef unscaled if plain is set. Nets
# named in the dict skip are left out. Returns the number left out.
proc extract_signoff_copies {base corners plain skip} {
  foreach {layer ohms} $::signoff_cut_ohms {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $base.full.spef
  set outputs {}
  if {$plain} {
    lappend outputs [open $base.spef w] 1
  }
  foreach corner $corners {
    if {![dict exists $::signoff_corner_scales $corner]} {
      fail "no capacitance scale for corner $corner"
    }
    lappend outputs [open $base.$corner.spef w] [dict get $::signoff_corner_scales $corner]
  }
  set input [open $base.full.spef r]
  set names [dict create]
  set skipping 0
  set dropped 0
  set units 0
  while {[gets $input line] >= 0} {
    if {[regexp {^\*(\d+) (\S+)$} $line - index name]} {
      dict set names "*$index" [string map {\\ ""} $name]
    } elseif {[regexp {^\*D_NET (\S+) } $line - key]} {
      set name [expr {[dict exists $names $key] ? [dict get $names $key] : $key}]
      set skipping [dict exists $skip $name]
      incr dropped $skipping
    }
    if {!$skipping} {
      foreach {output scale} $outputs {
        if {[string match "\*C_UNIT *" $line]} {
          if {![regexp {^\*C_UNIT 1 PF$} $line]} {
            fail "extraction wrote an unexpected capacitance unit: $line"
          }
          puts $output "*C_UNIT $scale PF"
        } else {
          puts $output $line
        }
      }
    }
    if {[string match "\*C_UNIT *" $line]} {
      incr units
    }
    if {$skipping && [string match "\*END*" $line]} {
      set skipping 0
    }
  }
  close $input
  foreach {output scale} $outputs {
    close $output
  }
  file delete $base.full.spef
  if {$units != 1} {
    fail "extraction wrote $units capacitance units, not one"
  }
  return $dropped
}
