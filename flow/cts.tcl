# Clock tree stage

source flow/common.tcl

open_stage place
set block [ord::get_db_block]
set_routing_layers -signal $route_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$clock_layer_top
stage_hook cts

# Build the trees of every clock, leaves at the kit's fanout limit
# The trunk rule is given by hand below, so the tree builder adds no rule of its own.
clock_tree_synthesis -buf_list $clock_buffers -sink_clustering_size $clock_cluster_size -apply_ndr none

# Time the built tree as sign-off does, with the constraints read again
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_stage_timing cts_tree

# Find the core clock network from its pad, through the test clock mux, down to the leaf clusters
proc clock_network_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv|mux2|slgcp|IOPadIn)} $master]} {
      continue
    }
    if {[string match sg13g2_mux2* $master] && [[$iterm getMTerm] getName] eq "S"} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set nets [concat $nets [clock_network_nets [$output getNet]]]
      }
    }
  }
  return $nets
}

# Tell whether a net drives a register's clock pin, which makes it a leaf net
proc is_leaf_net {net} {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ([$master isBlock] || [regexp {^sg13g2_(s?df|dl)} [$master getName]])} {
      return 1
    }
  }
  return 0
}

# Route the core clock trunk at twice the width and spacing on Metal3 to Metal5
# The trunk toggles every cycle for the life of the part, so its nets from the pad to the buffers
# that drive the leaf clusters get the wider rule. Leaf nets and clock gate outputs keep the default.
create_ndr -name $clock_trunk_rule \
  -width [list $clock_layer_bottom:$clock_layer_top *2] \
  -spacing [list $clock_layer_bottom:$clock_layer_top *2]
set core_clock_pad_net [[[$block findInst u_pad_clk] findITerm p2c] getNet]
set trunk_nets 0
foreach net [lsort -unique [clock_network_nets $core_clock_pad_net]] {
  if {![is_leaf_net $net]} {
    assign_ndr -ndr $clock_trunk_rule -net [$net getName]
    incr trunk_nets
  }
}
puts "flow: $trunk_nets core clock trunk nets at twice width and spacing"

# Repair setup, then hold with a margin for the SRAM inputs
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_stage_timing cts
save_stage cts
