# Flat timing of the clocked outputs on a stage before routing

source flow/common.tcl
source flow/views_ports.tcl

read_corner_netlist

# Constrain as sign-off does, with every clock propagated on the built tree
read_propagated_sdc $::env(FLOW_SDC)
read_corner_parasitics

# Write the functional SDC view of the stage for the models' read-back
write_sdc -no_timestamp -digits 4 $::env(VIEWS_SDC)
puts "views: wrote $::env(VIEWS_SDC)"

# Write the setup slack of the output bus and MISO
write_port_slacks $::env(VIEWS_SLACKS) {out_data[*] out_valid out_last spi_miso}
report_checks -path_delay max -format full_clock_expanded -to [get_ports {out_data[*] out_valid out_last}]
puts [format "views: flat worst setup slack %.3f ns" [worst_slack -max]]
puts "views: wrote the flat port slacks to $::env(VIEWS_SLACKS)"
