# Elbe-TRK chip: limits from the specification

kind = "block"
kit = "ihp-sg13g2"
cells = 20000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[timing]
max_delay_ns = 20.0

# Core clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.518

# Sample clock
[[timing.clock]]
name = ["samp_clk"]
modes = ["func"]
period_ns = 12.5

# SPI clock
[[timing.clock]]
name = ["spi_sclk"]
modes = ["func"]
period_ns = 50.0

# Scan shift clock
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0

# Every clock
[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.25]

# Sample bus
[[timing.port]]
name = ["samp_i*", "samp_q*", "samp_ovf"]
modes = ["func"]
input_ns = [1.0, 5.0]

# SPI inputs
[[timing.port]]
name = ["spi_cs_n", "spi_mosi"]
modes = ["func"]
input_ns = [0.0, 20.0]

# SPI output
[[timing.port]]
name = ["spi_miso"]
modes = ["func"]
output_ns = [0.0, 25.0]

# Scan ports in shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Board drivers and loads
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10000.0

# Sustained workload
[[goal]]
figure = "bench_dropped_samples"
max = 0

[[goal]]
figure = "burst_shortfall"
value = "bench_lanes - bench_concurrent_bursts"
max = 0

[[goal]]
figure = "bench_lanes"
min = 3
max = 5

# Outline fixed at RTL freeze: 2,479.68 um square
[[goal]]
figure = "die_area_um2"
max = 6148813
