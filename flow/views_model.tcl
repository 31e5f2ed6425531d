# Timing model of the chip at one corner

source flow/common.tcl
source flow/views_ports.tcl

set corner $::env(VIEWS_CORNER)
read_corner_netlist

# Constrain as sign-off does, from the SDC without driving cells
set ::clock_tree_built 1
source $::env(VIEWS_MODEL_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# Read the corner's parasitics
read_spef $::env(VIEWS_SPEF)

# Write the model
write_timing_model -library_name malvern_rake_$corner -cell_name malvern_rake $::views_work/model_$corner.lib
puts "views: wrote the timing model of $corner"

# Measure the outputs that the model leaves without a clock arc
# The model relates outputs only to clocks defined on ports. The output bus and the forwarded
# clock are launched by the divided clock, which is defined inside, so their clock-to-output from
# the rising edge of clk is measured here over the model's load axis, without derates as in the model.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set forwarded [get_ports {out_clk out_valid out_last out_data[*]}]

# Time the forwarded clock as data of the divided clock
# With the generated clock on its port, the port's arrival keeps the latency of the first load.
delete_generated_clock [get_clocks out_clk]
set_output_delay 0.0 -clock out_div_clk $forwarded
set channel [open $::views_work/model_$corner.lib]
set text [read $channel]
close $channel
if {![regexp {variable_1 : total_output_net_capacitance;\s*index_1\("([^"]*)"\)} $text -> axis]} {
  error "no load axis in the model"
}
set arcs [open $::views_work/arcs_$corner.tsv w]
puts $arcs "pin\trelated_pin\tload_pf\tcell_rise\tcell_fall\trise_transition\tfall_transition"
foreach load [split [string map {" " ""} $axis] ,] {
  set_load $load $forwarded
  foreach port [lsort [lmap one $forwarded { get_name $one }]] {
    lassign [output_delay $port rise max] rise rise_slew
    lassign [output_delay $port fall max] fall fall_slew
    puts $arcs [format "%s\tclk\t%s\t%.5f\t%.5f\t%.5f\t%.5f" $port $load $rise $fall $rise_slew $fall_slew]
  }
}
close $arcs
puts "views: measured the divided clock's outputs of $corner"
