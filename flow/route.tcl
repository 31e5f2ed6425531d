# Detailed route stage

source flow/common.tcl

open_stage grt
set block [ord::get_db_block]
set_routing_layers -signal $route_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$clock_layer_top
stage_hook route
keep_clock_trunk_layers

# Fill the rows ahead of routing
# Filler cells only: decap cells break the Metal1 spacing rule beside some cells.
filler_placement $filler_cells

# Swap decap cells that earlier repairs left as gap fill for plain fill cells of their width
# Those decaps have no layout in the flow's cell GDS, and they break the same Metal1 rule.
set swapped_decaps 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^sg13g2_decap_([0-9]+)$} $name -> width]} {
    $inst swapMaster [[ord::get_db] findMaster sg13g2_fill_$width]
    incr swapped_decaps
  }
}
puts "flow: $swapped_decaps decap cells swapped for fill cells"
global_connect
check_placement

# Route in detail, with the antenna cure at the end
# A route that does not close within the time limit stops with its violations written out.
detailed_route -output_drc $build_dir/reports/route_drc.rpt -droute_time_limit $route_time_limit -verbose 1
check_antennas -report_file $build_dir/reports/route_antennas.rpt

# Save before extraction, which drops the router's patches
save_stage route

# Time the extracted layout
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
unwire_port_nets
report_stage_timing route
