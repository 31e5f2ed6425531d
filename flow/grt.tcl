# Global route stage

source flow/common.tcl

open_stage cts
set block [ord::get_db_block]
set_routing_layers -signal $route_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$clock_layer_top
stage_hook grt
keep_clock_trunk_layers

# Keep capacity free on the crowded lower layers
# Crowding on Metal2 slows the detailed router most, so Metal2 and Metal3 keep more room than the layers above.
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route, then repair slew, load, setup and hold on the global routes
global_route -congestion_report_file $build_dir/reports/grt_congestion.rpt
estimate_parasitics -global_routing
report_stage_timing grt_initial
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin

# Aim the ADC input ports further past hold
# The estimate here has read the data of these ports up to 0.6 ns later than the extracted layout does,
# so their hold repair is given more margin by an earlier minimum arrival, in this session only. The
# margin stays on the port paths, because the receiver's own paths showed no such error. The 0.0 ns is
# the constraints' minimum input delay.
set adc_inputs [get_ports {adc_fsync[*] adc_sdata[*]}]
set_input_delay -clock adc_bclk -min [expr {0.0 - $adc_port_hold_margin}] $adc_inputs
repair_timing -hold -hold_margin $hold_margin
set_input_delay -clock adc_bclk -min 0.0 $adc_inputs
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/grt_congestion.rpt

# Protect the gates on long wires with diodes
repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
check_placement

estimate_parasitics -global_routing
report_stage_timing grt
save_stage grt
