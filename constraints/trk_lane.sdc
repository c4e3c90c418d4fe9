# Correlator lane, functional mode

# Core clock, gated inside the lane
create_clock -name clk -period 7.518 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Hold scan shift off, as the chip does in functional mode.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads at the chip level
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.05 [all_outputs]

# Budgets count from the mean clock arrival at the lane registers
source /opt/signoff/sdc.tcl
set lane_clock [at_mean_arrival clk]

# Broadcast samples
set_input_delay {*}$lane_clock -min 0.0 [get_ports sample_*]
set_input_delay {*}$lane_clock -max 3.0 [get_ports sample_*]

# Burst-start load
set_input_delay {*}$lane_clock -min 0.0 [get_ports load_*]
set_input_delay {*}$lane_clock -max 3.5 [get_ports load_*]

# FLL dumps and corrections
set_input_delay {*}$lane_clock -min 0.0 [get_ports {fll_ack fll_corr_*}]
set_input_delay {*}$lane_clock -max 3.5 [get_ports {fll_ack fll_corr_*}]
set_output_delay {*}$lane_clock -min 0.0 [get_ports {fll_req fll_mode fll_first fll_dump_*}]
set_output_delay {*}$lane_clock -max 3.5 [get_ports {fll_req fll_mode fll_first fll_dump_*}]

# Burst results
set_input_delay {*}$lane_clock -min 0.0 [get_ports res_ready]
set_input_delay {*}$lane_clock -max 3.5 [get_ports res_ready]
set_output_delay {*}$lane_clock -min 0.0 [get_ports {res_valid res_freq* res_phase* res_peak_* busy}]
set_output_delay {*}$lane_clock -max 3.5 [get_ports {res_valid res_freq* res_phase* res_peak_* busy}]

# Clock enable from the scheduler, the longest trip across the chip
set_input_delay {*}$lane_clock -min 0.0 [get_ports clk_en]
set_input_delay {*}$lane_clock -max 4.0 [get_ports clk_en]

# Lane reset
set_input_delay {*}$lane_clock -min 0.0 [get_ports rst_n]
set_input_delay {*}$lane_clock -max 3.5 [get_ports rst_n]

# Scan chain segments, timed in functional mode too because the scan flop's test input has its own setup check
set_input_delay {*}$lane_clock -min 0.0 [get_ports scan_in*]
set_input_delay {*}$lane_clock -max 3.5 [get_ports scan_in*]
set_output_delay {*}$lane_clock -min 0.0 [get_ports scan_out*]
set_output_delay {*}$lane_clock -max 3.5 [get_ports scan_out*]
