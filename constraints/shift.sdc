# Scan shift mode

set scan_period 40.0

# Scan clock from its pad, reaching every domain through the test clock muxes
# No clock groups: capture paths between the functional domains are timed on scan_clk.
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold test mode, leaving the scan enable free
# test_mode selects scan_clk in every clock mux and bypasses the reset synchronizers. scan_en is left
# free, so both the shift paths and the capture paths are timed.
set_case_analysis 1 [get_ports test_mode]

# Board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Tester inputs, applied 10 ns after the rising edge of scan_clk
# The tester holds every input for those 10 ns, which is why -min equals -max here.
set tester_inputs [get_ports {scan_en scan_in[*] rst_n adc_fsync[*] adc_sdata[*] spi_mosi spi_cs_n}]
set_input_delay -clock scan_clk -max 10.0 $tester_inputs
set_input_delay -clock scan_clk -min 10.0 $tester_inputs

# Tester strobes, 5 ns before the rising edge of scan_clk
# out_clk carries scan_clk itself in this mode, so it is strobed too, as data launched by either edge.
set tester_outputs [all_outputs]
set_output_delay -clock scan_clk -max 5.0 $tester_outputs
set_output_delay -clock scan_clk -min 0.0 $tester_outputs
