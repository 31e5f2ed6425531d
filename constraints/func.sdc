# Functional mode

# Core clock period of the level being timed
# Each sign-off configuration's modes set CORE_PERIOD_NS: 8.51 ns (117.5 MHz) for the mission's level and
# 7.69 ns (130 MHz) for the speed grade. The flow builds the one layout of both levels at 7.69 ns and sets
# it too. Without it these constraints stop, so that no run times the core at a period nobody chose.
if {[info exists ::CORE_PERIOD_NS]} {
  set core_period $::CORE_PERIOD_NS
} elseif {[info exists ::env(CORE_PERIOD_NS)]} {
  set core_period $::env(CORE_PERIOD_NS)
} else {
  error "func.sdc: CORE_PERIOD_NS is not set"
}
set adc_period 81.38
set spi_period 40.0

# Core clock from its pad
create_clock -name core_clk -period $core_period [get_ports clk]

# Output register clock at the clock gate behind the divider and the test clock mux
create_generated_clock -name out_div_clk -source [get_ports clk] -divide_by 4 \
  [get_pins u_core/u_out_fmt/u_clock_gate/u_cell/GCLK]

# Forwarded output clock on its port
create_generated_clock -name out_clk -source [get_pins u_core/u_out_fmt/u_clock_gate/u_cell/GCLK] -divide_by 1 \
  [get_ports out_clk]

# ADC bit clock and SPI clock, both asynchronous to the core clock
create_clock -name adc_bclk -period $adc_period [get_ports adc_bclk]
create_clock -name spi_sck -period $spi_period [get_ports spi_sck]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Propagate the output clocks ahead of the tree
# The bus data and the forwarded clock both leave through an output pad into the board load, and their
# short nets behind the clock gate are built before placement, so both are timed with real delays from
# the start, as sign-off times them. The other clocks stay ideal until the tree is built.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
} else {
  set_propagated_clock [get_clocks {out_div_clk out_clk}]
}

# Hold the test controls at their functional values
# Both pads are static in functional mode: test_mode selects the functional clocks and keeps the reset synchronizers,
# and scan_en keeps every scan flop on its data input and every clock gate on its enable.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# ADC ports, 33 ns after the rising edge of the bit clock
set adc_inputs [get_ports {adc_fsync[*] adc_sdata[*]}]
set_input_delay -clock adc_bclk -max 33.0 $adc_inputs
set_input_delay -clock adc_bclk -min 0.0 $adc_inputs

# SPI inputs, 18 ns after the falling edge of SCK
# A mode 0 host launches MOSI and moves chip select on the falling edge, so the budget counts from it and
# the inputs are held until the next falling edge. The falling-edge flops that spi_cs_n clears then see
# a full period from that launch without an exception.
set spi_inputs [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sck -clock_fall -max 18.0 $spi_inputs
set_input_delay -clock spi_sck -clock_fall -min 0.0 $spi_inputs

# MISO, launched on the falling edge, due 10 ns later
set_output_delay -clock spi_sck -max 10.0 [get_ports spi_miso]
set_output_delay -clock spi_sck -min 0.0 [get_ports spi_miso]

# Output bus, 15 ns against the forwarded clock
set bus_outputs [get_ports {out_data[*] out_valid out_last}]
set_output_delay -clock out_clk -max 15.0 $bus_outputs
set_output_delay -clock out_clk -min 0.0 $bus_outputs

# ADC frames into the core and the ADC reset request out of it
# Each frame is held stable until the next one and taken behind a two-flop synchronizer of its toggle,
# so only the skew between data and toggle counts: one period of the capturing clock bounds it.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks adc_bclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks adc_bclk] -to [get_clocks core_clk]
set_max_delay $adc_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks adc_bclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks adc_bclk]

# Register accesses between SCK and the core
# Write and read requests are toggles through two-flop synchronizers beside held address and data,
# and the core reset clears the SPI flops asynchronously: one period of the capturing clock bounds each.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks spi_sck] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks spi_sck] -to [get_clocks core_clk]
set_max_delay $spi_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks spi_sck]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks spi_sck]

# Asynchronous reset
# rst_n asserts at once, and its release reaches the registers through the reset synchronizers two core
# cycles later, so a bound of two core periods keeps the direct path from outrunning that release.
set_max_delay [expr {2 * $core_period}] -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Bound of the ports that no clock of the chip's own times
# The host samples irq, bist_done and bist_fail without a clock, scan_out is not read in functional mode and
# scan_in is not driven there, and the statement of work gives none of them a budget. Their bound is a fixed
# 8.51 ns, the mission's core period, the same in both speed grades, so that it follows no clock: it keeps
# these paths short, and a host that polls them at any rate sees the same figure from both grades.
set host_bound 8.51

# Unused scan inputs
# scan_in is not driven in functional mode: the fixed bound keeps its paths short.
set_max_delay $host_bound -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]

# Status outputs read without a clock, and the scan outputs
# irq, bist_done and bist_fail are sampled by the host at any time, and scan_out is not read in
# functional mode: the fixed bound keeps their paths short.
set async_outputs [get_ports {irq bist_done bist_fail scan_out[*]}]
set_max_delay $host_bound -ignore_clock_latency -to $async_outputs
set_false_path -hold -to $async_outputs
