# Clock tree stage

source flow/common.tcl

open_stage place
set block [ord::get_db_block]
set_routing_layers -signal $route_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$clock_layer_top
stage_hook cts

# Build the trees of every clock, leaves at the kit's fanout limit
# The trunk rule is given by hand below, so the tree builder adds no rule of its own.
clock_tree_synthesis -buf_list $clock_buffers -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -apply_ndr none

# Find the driver of a net
proc net_driver {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Find the clock input of a clock network cell, the data input that a mux selects in this mode
proc clock_input {inst} {
  if {[string match sg13g2_mux2* [[$inst getMaster] getName]]} {
    set select [sta::pin_sim_logic_value [sta::db_to_sta_pin [$inst findITerm S]]]
    return [$inst findITerm [expr {$select eq "1" ? "A1" : "A0"}]]
  }
  foreach name {CLK A} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

# Move loads of one net behind a new cell, placed at a given instance for legalizing later
proc buffer_loads {loads master name beside} {
  set block [ord::get_db_block]
  set net [[lindex $loads 0] getNet]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block $name]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  foreach iterm [$cell getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  $cell setLocation {*}[$beside getLocation]
  $cell setPlacementStatus PLACED
  return $output
}

# Find the registers that divide a clock, back from the sources of the generated clocks
proc divider_clock_pins {} {
  set pins {}
  foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} {
      continue
    }
    foreach source [get_property $clock sources] {
      if {[catch {sta::sta_to_db_pin $source} iterm] || $iterm in {"" NULL}} {
        continue
      }
      set inst [$iterm getInst]
      while {[set input [clock_input $inst]] ne ""} {
        set driver [net_driver [$input getNet]]
        if {$driver eq ""} {
          break
        }
        set inst [$driver getInst]
        if {[regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
          lappend pins [list [$inst findITerm CLK] $driver $input]
          break
        }
      }
    }
  }
  lsort -unique $pins
}

# Clock each divider register from the top of its own branch
# A divided clock reaches its registers a clock-to-output, a test clock mux, a clock gate and a small
# tree after the divider's own clock edge, about 1.7 ns at the slow corner, so those registers would
# capture core data that much late and need hold cells. The divider register is fed instead by a
# buffer of its own from the highest net of its branch below the test clock mux that carries the
# clock uninverted and has room under the fanout limit. Its data loads move behind a buffer of their
# own, because hold repair leaves the divider's output net alone, as part of a clock's source path.
set divider_taps 0
foreach divider [divider_clock_pins] {
  lassign $divider pin output clock_load
  set branch {}
  set iterm $pin
  while {[set driver [net_driver [$iterm getNet]]] ne ""} {
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv)} [[$inst getMaster] getName]]} {
      break
    }
    set branch [linsert $branch 0 $driver]
    set iterm [$inst findITerm A]
  }
  set inverted 0
  set tap ""
  foreach driver $branch {
    if {[string match sg13g2_inv* [[[$driver getInst] getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
    if {!$inverted && [llength [[$driver getNet] getITerms]] <= $clock_cluster_size} {
      set tap $driver
      break
    }
  }
  if {$tap eq "" || [$tap getNet] eq [$pin getNet]} {
    puts "flow: divider [[$pin getInst] getName] keeps its leaf net"
    continue
  }
  $pin disconnect
  $pin connect [$tap getNet]
  set net [buffer_loads $pin $clock_divider_buffer clkbuf_divider_$divider_taps [$tap getInst]]
  $net setSigType CLOCK
  puts "flow: divider [[$pin getInst] getName] clocked from [[$tap getNet] getName]"

  set data_loads {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal] && $iterm ne $clock_load} {
      lappend data_loads $iterm
    }
  }
  if {$data_loads ne ""} {
    buffer_loads $data_loads $divider_data_buffer divider_data_$divider_taps [$output getInst]
    puts "flow: [llength $data_loads] data loads of the divider moved behind a buffer"
  }
  incr divider_taps
}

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
