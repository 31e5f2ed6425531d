# Placement stage

source flow/common.tcl

open_stage floorplan
set block [ord::get_db_block]
set site_width [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set_routing_layers -signal $route_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$clock_layer_top
stage_hook place

# Keep the SRAM read data unbuffered, so that the capture flops take A_DOUT straight from the pins
set read_data_nets 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 1
      incr read_data_nets
    }
  }
}
puts "flow: $read_data_nets SRAM read data nets kept unbuffered"

# Place once for the scan order, then stitch the chains
global_placement -density $place_density
source flow/scan_stitch.tcl

# Place again with the chains, driven by timing
global_placement -density $place_density -timing_driven -skip_initial_place
estimate_parasitics -placement
report_stage_timing global_place

# Buffer the scan enable and the other wide nets, then legalize
repair_design
detailed_placement
estimate_parasitics -placement

# Repair setup before the clock tree
repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
report_stage_timing place
save_stage place
