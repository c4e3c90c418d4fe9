# Elbe-TRK chip, functional mode

# Core clock
create_clock -name clk -period 7.518 [get_ports clk]

# Forwarded sample clock
create_clock -name samp_clk -period 12.5 [get_ports samp_clk]

# SPI clock
create_clock -name spi_sclk -period 50.0 [get_ports spi_sclk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Select the functional clocks at every clock mux and let the resets act.
set_case_analysis 0 [get_ports scan_mode]

# Hold scan shift off, as the board does in functional use.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# Sample bus, against samp_clk at its pin
set sample_bus [get_ports {samp_i[*] samp_q[*] samp_ovf}]
set_input_delay -clock samp_clk -min 1.0 $sample_bus
set_input_delay -clock samp_clk -max 5.0 $sample_bus

# SPI, against spi_sclk at its pin
set spi_inputs [get_ports {spi_cs_n spi_mosi}]
set_input_delay -clock spi_sclk -min 0.0 $spi_inputs
set_input_delay -clock spi_sclk -max 20.0 $spi_inputs
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -max 25.0 [get_ports spi_miso]

# Interrupt and status are asynchronous levels for the host. Bound each from its core register to the pad at the board limit of 20 ns, clock latency excluded.
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks clk] -to [get_ports {irq status[*]}]

# Nobody reads the scan outputs in functional use. Bound them like the status pins, from whichever domain's flop ends the chain.
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks {clk samp_clk spi_sclk}] -to [get_ports {scan_out[*]}]

# Asynchronous inputs
set asynchronous_inputs [get_ports {rst_n pps scan_in[*]}]

# The chip reset and 1PPS enter through synchronizers, and the board holds the scan inputs still in functional use. Bound each to one core cycle and drop hold, which an asynchronous edge cannot meet or miss in a defined way.
set_max_delay 7.518 -ignore_clock_latency -from $asynchronous_inputs
set_false_path -hold -from $asynchronous_inputs

# Launch them from the core clock at its pin, so that each path is clocked and
# the bound above applies to it rather than leaving it unconstrained.
set_input_delay -clock clk 0.0 $asynchronous_inputs

# Sample clock into the core
# The FIFO write pointer and the error counts cross in Gray code into two-flop synchronizers, and the FIFO words are read only behind the pointer. Bound every path to one core cycle so that no Gray bit overtakes another or the data.
set_max_delay 7.518 -ignore_clock_latency -from [get_clocks samp_clk] -to [get_clocks clk]

# Drop hold across the synchronizers, since the two clocks have no fixed phase.
set_false_path -hold -from [get_clocks samp_clk] -to [get_clocks clk]

# Core into the sample clock
# The FIFO read pointer crosses in Gray code and the sample-path reset through a reset synchronizer. Bound to one core cycle for the same reason.
set_max_delay 7.518 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks samp_clk]

# Drop hold across the synchronizers, since the two clocks have no fixed phase.
set_false_path -hold -from [get_clocks clk] -to [get_clocks samp_clk]

# SPI clock into the core
# The frame toggle crosses through a two-flop synchronizer, and the core reads the frame register after it. Bound to one core cycle.
set_max_delay 7.518 -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks clk]

# Drop hold across the synchronizer, since the two clocks have no fixed phase.
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks clk]

# Core into the SPI clock
# The response word is written a whole frame before MISO shifts it out, and the core reset clears the SPI frame register. Bound both to one core cycle.
set_max_delay 7.518 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks spi_sclk]

# Drop hold on these quasi-static paths, since the two clocks have no fixed phase.
set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sclk]
