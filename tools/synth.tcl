# Synthesis of one level

set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
file mkdir $out
set_thread_count $env(SYNTH_THREADS)

# Read the slow corner, standard cells first for the units
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
foreach view $env(SYNTH_BLOCK_LIBS) {
    read_liberty $view
}

# Estimate wires from the technology LEF instead of a wire-load model
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Keep pads, clock gates without a test enable and signal holders out of inferred logic
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_* sg13g2_sighold}

# Keep every register as written, stored true, so the netlist pairs with the RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the design
set options {}
foreach assignment $env(SYNTH_PARAMETERS) {
    lappend options -parameter $assignment
}
foreach module $env(SYNTH_BLACKBOXES) {
    lappend options -blackbox $module
}
set_reset_inputs rst_n
read_rtl -top $top -ignore_assertions {*}$options {*}$env(SYNTH_SOURCES)

# Constrain at the main mode
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Build and keep the stages for the equivalence check
file delete -force $out/stages
synthesize -provable -stages $out/stages

# Report
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record $out/registers.tsv
write_netlist $out/$top.v
