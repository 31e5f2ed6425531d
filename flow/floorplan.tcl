# Floorplan stage

source flow/common.tcl

# Read the synthesized netlist
read_views
read_corners
read_verilog $::env(FLOW_NETLIST)
link_design $design_top

# Size the die around a square core
set block [ord::get_db_block]
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite CoreSite] ne "NULL"} {
    set site [$lib findSite CoreSite]
  }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set site_dbu [$site getWidth]
set row_dbu [$site getHeight]
set grid_dbu $site_dbu
while {$grid_dbu % $row_dbu} {
  incr grid_dbu $site_dbu
}
set ring_margin [ord::microns_to_dbu [expr {$seal_ring_room + $bond_pad_size + $pad_height + $core_ring_room}]]
set core_margin [ord::dbu_to_microns [expr {(($ring_margin + $grid_dbu - 1) / $grid_dbu) * $grid_dbu}]]
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set core_box [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
set die_box [list 0 0 [expr {2 * $core_margin + $core_width}] [expr {2 * $core_margin + $core_height}]]
puts [format "flow: core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height [lindex $die_box 2] [lindex $die_box 3]]
initialize_floorplan -site CoreSite -die_area $die_box -core_area $core_box

# Put the tracks in step with the rows and the cell pins
set track_y_offset [expr {fmod($core_margin, 0.42)}]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset $track_y_offset -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2
stage_hook tracks

# Limit signals to Metal5, and keep Metal1 for pin access
set_routing_layers -signal $route_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$clock_layer_top

# Connect every supply pin
add_global_connection -net $supply_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
add_global_connection -net $supply_net -pin_pattern {^VDD!$}
add_global_connection -net $supply_net -pin_pattern {^VDDARRAY!$}
add_global_connection -net $ground_net -pin_pattern {^VSS!$}
add_global_connection -net $supply_net -pin_pattern {^vdd$}
add_global_connection -net $ground_net -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

source flow/pad_ring.tcl
source flow/macros.tcl
source flow/report_units.tcl
source flow/scan_swap.tcl
source flow/power_grid.tcl

# Check the supply nets before placement
foreach net [list $supply_net $ground_net] {
  check_power_grid -net $net -floorplanning
}

stage_hook floorplan
save_stage floorplan
