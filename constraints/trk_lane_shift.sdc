# Correlator lane, scan shift mode

# Scan clock on the core clock port
create_clock -name scan_clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# Shift the chains, with the clock gate held open by its test enable.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads at the chip level
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.05 [all_outputs]

# Every port, against the mean scan clock arrival
source /opt/signoff/sdc.tcl
set lane_clock [at_mean_arrival scan_clk]
set inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay {*}$lane_clock -min 0.0 $inputs
set_input_delay {*}$lane_clock -max 10.0 $inputs
set_output_delay {*}$lane_clock -min 0.0 [all_outputs]
set_output_delay {*}$lane_clock -max 10.0 [all_outputs]
