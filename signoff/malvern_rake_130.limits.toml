# Malvern-RAKE limits, speed grade at 130 MHz: the same chip and layout as the 117.5 MHz limits, with the core clock at 7.69 ns

kind = "block"
kit = "ihp-sg13g2"

# Ceiling, twice the planned 33,000 cells
cells = 66000

# Static drop of 2% at 1.25 times the peak workload power, which is 1.6% at that workload's own power
[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# Filled chip
[decks]
density = true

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

# Core clock, 130 MHz
[[timing.clock]]
name = "core_clk"
modes = ["func", "bist"]
period_ns = 7.69
uncertainty_ns = [0.05, 0.26]

# Output register clock, core clock divided by 4
[[timing.clock]]
name = "out_div_clk"
modes = ["func", "bist"]
period_ns = 30.76
uncertainty_ns = [0.05, 0.26]

# Forwarded output clock on its port
[[timing.clock]]
name = "out_clk"
modes = ["func", "bist"]
period_ns = 30.76
uncertainty_ns = [0.05, 0.26]

# ADC bit clock, 12.288 MHz
[[timing.clock]]
name = "adc_bclk"
modes = ["func", "bist"]
period_ns = 81.38
uncertainty_ns = [0.05, 0.26]

# SPI clock, up to 25 MHz
[[timing.clock]]
name = "spi_sck"
modes = ["func", "bist"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# Scan shift clock, 25 MHz
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# ADC data, 33 ns after the bit clock
[[timing.port]]
name = ["adc_fsync*", "adc_sdata*"]
modes = ["func", "bist"]
input_ns = [0.0, 33.0]
against = "pin"

# Output bus, 15 ns against the forwarded clock
[[timing.port]]
name = ["out_data*", "out_valid", "out_last"]
modes = ["func", "bist"]
output_ns = [0.0, 15.0]
against = "pin"

# SPI inputs, 18 ns
[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func", "bist"]
input_ns = [0.0, 18.0]
against = "pin"

# MISO, launched on the falling edge, 10 ns
[[timing.port]]
name = "spi_miso"
modes = ["func", "bist"]
output_ns = [0.0, 10.0]
against = "pin"

# Board drivers and 10 pF loads
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10000

# Replay throughput, cycles from one pass start to the next
[[goal]]
figure = "bench_pass_cycles"
max = 1040

# Die outline of the square core at 56% utilization of the released netlist (2,789.76 x 2,789.64 um), inside the core ring, pads, bond pads and seal ring
[[goal]]
figure = "die_area_um2"
max = 7783000
