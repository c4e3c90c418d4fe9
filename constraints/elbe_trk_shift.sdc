# Elbe-TRK chip, scan shift mode

# Scan clock on the core clock pad
create_clock -name scan_clk -period 40.0 [get_ports clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Put every register on the core clock pad through the clock muxes and hold every reset inactive.
set_case_analysis 1 [get_ports scan_mode]

# Shift the chains.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Tester drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# Every other pin, against scan_clk at its pin
set tester_inputs [delete_from_list [all_inputs] [get_ports {clk samp_clk spi_sclk}]]
set_input_delay -clock scan_clk -min 0.0 $tester_inputs
set_input_delay -clock scan_clk -max 10.0 $tester_inputs
set_output_delay -clock scan_clk -min 0.0 [all_outputs]
set_output_delay -clock scan_clk -max 10.0 [all_outputs]
