# Placement stage

source flow/common.tcl

open_stage floorplan
set block [ord::get_db_block]
set site_width [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set_routing_layers -signal $route_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$clock_layer_top
stage_hook place

# Keep the SRAM read data unbuffered, so that the capture flops take A_DOUT straight from the pins
set read_data_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 1
      lappend read_data_pins $iterm
    }
  }
}
puts "flow: [llength $read_data_pins] SRAM read data nets kept unbuffered"

# Place once, put the port registers at their pads, then stitch the chains in that order
global_placement -density $place_density
source flow/port_registers.tcl
source flow/scan_stitch.tcl

# Build a tree on the scan enable, which reaches every flop and clock gate
# It is built before timing-driven placement, which would otherwise buffer the net by its own rules.
source flow/reset_tree.tcl
set scan_enable_net [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
lassign [build_load_tree $scan_enable_net $scan_enable_fanout $scan_enable_leaf_buffer $scan_enable_trunk_buffer \
  scan_enable_tree] levels buffers nets
puts "flow: scan enable to [llength [$scan_enable_net getITerms]] pins at the root, $buffers buffers in $levels levels"
set_dont_touch [get_nets $nets]

# Place again with the chains, driven by timing
global_placement -density $place_density -timing_driven -skip_initial_place
foreach inst $::port_held_cells {
  $inst setPlacementStatus PLACED
}
estimate_parasitics -placement
report_stage_timing global_place

# Build a tree on each wide reset net
# Timing repair strings dozens of buffers along a reset net that reaches thousands of registers, and the
# recovery checks then fail at the end of the string. A tree of the fanout limit keeps every register
# within a few buffers of the synchronizer, and the tree's nets are kept from timing repair.
set reset_nets {}
dict for {name loads} [reset_roots] {
  if {$loads <= $reset_tree_least_loads} {
    continue
  }
  set net [$block findNet $name]
  set old_buffers [buffers_below $net]
  if {[llength $old_buffers] > 0} {
    remove_buffers {*}[lmap inst $old_buffers {$inst getName}]
  }
  lassign [build_load_tree $net $reset_tree_fanout $reset_leaf_buffer $reset_trunk_buffer] levels buffers nets
  puts "flow: reset net $name to $loads registers, $buffers buffers in $levels levels"
  set reset_nets [concat $reset_nets $nets]
}

# Put each SRAM read capture flop under its pin, just outside the pin-edge keep-out
# A read data net takes no buffer and the macro output drives 64 fF at most, so its flop must stand
# at the pin. The flops are fixed once legal, so that later steps do not draw them away.
set pin_gap [ord::microns_to_dbu $halo_pin_edge]
set capture_flops {}
foreach pin $read_data_pins {
  set flop ""
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
      set flop [$iterm getInst]
    }
  }
  if {$flop eq ""} {
    continue
  }
  lassign [$pin getAvgXY] found x y
  set master [$flop getMaster]
  if {[[$pin getInst] getOrient] eq "MX"} {
    set flop_y [expr {$y + $pin_gap}]
  } else {
    set flop_y [expr {$y - $pin_gap - [$master getHeight]}]
  }
  $flop setLocation [expr {$x - [$master getWidth] / 2}] $flop_y
  lappend capture_flops $flop
}
puts "flow: [llength $capture_flops] read capture flops moved to their SRAM pins"

# Buffer the other wide nets, share the SRAMs' tie cells, then legalize
repair_design
source flow/tie_groups.tcl
share_macro_ties $tie_fanout
detailed_placement
set_dont_touch [get_nets $reset_nets]
foreach flop $capture_flops {
  $flop setPlacementStatus FIRM
}

# Size the inverter of the port registers' clock for its load until the tree is built
# The output clocks are timed with real delays from the start, and this inverter alone carries the
# falling edge to every port register.
set output_clock_net [[[$block findInst u_core/u_out_fmt/u_clock_gate/u_cell] findITerm GCLK] getNet]
foreach iterm [$output_clock_net getITerms] {
  if {[$iterm isInputSignal] && [string match sg13g2_inv_* [[[$iterm getInst] getMaster] getName]]} {
    replace_cell [[$iterm getInst] getName] $output_clock_inverter
  }
}
estimate_parasitics -placement

# Repair setup before the clock tree
repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
report_stage_timing place
save_stage place
