# Clock tree stage

source flow/common.tcl

open_stage place
set block [ord::get_db_block]
set_routing_layers -signal $route_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$clock_layer_top
stage_hook cts

# Build the trees of every clock, leaves at the kit's fanout limit
# The trunk rule is given by hand below, so the tree builder adds no rule of its own.
clock_tree_synthesis -buf_list $clock_buffers -sink_clustering_buffer $clock_leaf_buffers \
  -sink_clustering_size $clock_cluster_size -apply_ndr none

# Give the output clock divider a short branch of its own from the core clock mux
# The forwarded clock and the bus registers share every cell from the clock pad to the output
# clock gate, and the chip's timing models count that shared path late for one and early for the
# other. The divider therefore leaves its leaf cluster and takes a string of buffers straight
# from the core clock mux to the out_clk pad, where it stands with the test mux and the gate.
lassign [output_clock_cells] divider_registers
set leaf_net [[[lindex $divider_registers 0] findITerm CLK] getNet]
set net $leaf_net
while {1} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "flow: the divider's clock has no driver"
  }
  set inst [$driver getInst]
  if {[string match sg13g2_mux2* [[$inst getMaster] getName]]} {
    break
  }
  set net [[$inst findITerm A] getNet]
}
set core_clock_mux $inst
set root_net [[$core_clock_mux findITerm X] getNet]
set start_box [$core_clock_mux getBBox]
set start_x [expr {([$start_box xMin] + [$start_box xMax]) / 2}]
set start_y [expr {([$start_box yMin] + [$start_box yMax]) / 2}]
set end_box [[lindex $divider_registers 0] getBBox]
set end_x [expr {([$end_box xMin] + [$end_box xMax]) / 2}]
set end_y [expr {([$end_box yMin] + [$end_box yMax]) / 2}]
set run_x [expr {$end_x - $start_x}]
set run_y [expr {$end_y - $start_y}]
set length [expr {abs($run_x) + abs($run_y)}]
set spacing [ord::microns_to_dbu $divider_clock_spacing]
set buffers [expr {max(1, int(ceil(double($length) / $spacing)))}]
set master [[ord::get_db] findMaster $divider_clock_buffer]
set input_net $root_net
for {set index 0} {$index < $buffers} {incr index} {
  # The first buffer stands at the mux and the last at the divider, the rest evenly between
  set along [expr {$buffers == 1 ? $length : $length * $index / ($buffers - 1)}]
  if {$along <= abs($run_x)} {
    set x [expr {$start_x + ($run_x < 0 ? -$along : $along)}]
    set y $start_y
  } else {
    set x $end_x
    set y [expr {$start_y + ($run_y < 0 ? -1 : 1) * ($along - abs($run_x))}]
  }
  set buffer [odb::dbInst_create $block $master divider_clock_buffer_$index]
  $buffer setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input_net
  set output_net [odb::dbNet_create $block divider_clock_net_$index]
  $output_net setSigType CLOCK
  [$buffer findITerm X] connect $output_net
  set input_net $output_net
}
set old_nets {}
foreach register $divider_registers {
  set iterm [$register findITerm CLK]
  lappend old_nets [$iterm getNet]
  $iterm disconnect
  $iterm connect $input_net
}
global_connect
puts [format "flow: divider clock from %s through %d buffers over %.0f um" [$core_clock_mux getName] $buffers \
  [ord::dbu_to_microns $length]]
# Take out the tree's buffers that the divider alone loaded
set removed 0
foreach net [lsort -unique $old_nets] {
  while {[llength [$net getITerms]] == 1 && [[lindex [$net getITerms] 0] isOutputSignal]} {
    set inst [[lindex [$net getITerms] 0] getInst]
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      error "flow: the divider's old clock net is driven by [[$inst getMaster] getName]"
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
}
puts "flow: $removed tree buffers that clocked only the divider taken out"

# Delay the forwarded clock at its pad
# The bus registers launch on the falling edge of the divided clock and the board captures on the
# rising edge of out_clk half an output period later, against an output delay of 15 ns. The chip's
# timing models read the path that the two share late for the data and early for the clock, which
# costs the bus about 0.6 ns at the slow corner through the models. A delay cell ahead of the
# out_clk pad moves the forwarded edge later, which the bus's hold at the board (the output
# delay's minimum of 0 against 17 ns) can spare. A buffer after it drives the pad.
foreach cell $out_clock_delay_cells {
  insert_buffer -buffer_cell $cell -load_pins [get_pins u_pad_out_clk/c2p] -buffer_name out_clock_delay \
    -net_name out_clock_delay
}
puts "flow: out_clk pad driven through [join $out_clock_delay_cells {, }]"

# Time the built tree as sign-off does, with the constraints read again
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_stage_timing cts_tree

# Clock each SRAM's read captures no earlier than the macro
# The tree builder balances a wrapper's read gate branch to the registers' mean arrival, not to the
# macro's A_CLK, and left captures up to 0.17 ns ahead of it at the slow corner. Buffers after the
# read gate move the captures later until they follow A_CLK by the margin, timed without derates at
# both corners. The margin covers the routed wires: in run 38 (limit 3, margin 0) extraction put the
# captures about 0.07 ns earlier than these placement estimates, up to 0.018 ns ahead of A_CLK.
# Run 40 (limit 4, margin 0.09 ns): 19 buffers, and the routed captures followed A_CLK by 0.199 ns
# or more at the slow corner and 0.045 ns or more at the fast corner.
proc sram_capture_lead {macro wrapper scene} {
  set report_file $::build_dir/reports/sram_capture.rpt
  report_checks -scenes $scene -path_delay max -from [get_pins $macro/A_CLK] -to [get_pins $wrapper/read_data*/D] \
    -format full_clock -group_path_count 1000 -endpoint_path_count 1 -digits 3 > $report_file
  set channel [open $report_file]
  set text [read $channel]
  close $channel
  set period [get_property [get_clocks core_clk] period]
  set macro_clock ""
  set earliest 1e9
  foreach line [split $text \n] {
    if {[regexp {^\s*\S+\s+(\S+)\s+\^ \S+/A_CLK } $line -> time]} {
      set macro_clock $time
    } elseif {[regexp {^\s*\S+\s+(\S+)\s+\^ \S+/read_data\[\d+\]\S*/CLK } $line -> time]} {
      set earliest [expr {min($earliest, $time - $period)}]
    }
  }
  if {$macro_clock eq "" || $earliest == 1e9} {
    error "flow: no read path from $macro to its captures"
  }
  return [expr {$earliest - $macro_clock}]
}

proc read_gate_net {wrapper} {
  set flop [lindex [get_cells $wrapper/read_data*] 0]
  set net [[[ord::get_db_block] findInst [get_full_name $flop]] findITerm CLK]
  set net [$net getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "flow: the read captures of $wrapper have no clock driver"
    }
    set inst [$driver getInst]
    if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
}

set sram_capture_buffer sg13g2_buf_4
set sram_capture_buffers 4
set sram_capture_margin 0.09
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set gate_wrappers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro [$inst getName]
    set wrapper [string range $macro 0 [expr {[string last / $macro] - 1}]]
    dict lappend gate_wrappers [[read_gate_net $wrapper] getName] [list $macro $wrapper]
  }
}
set delay_buffers 0
dict for {gate_net pairs} $gate_wrappers {
  for {set round 0} {$round <= $sram_capture_buffers} {incr round} {
    set lead 1e9
    foreach pair $pairs {
      foreach scene {func_slow func_fast} {
        set lead [expr {min($lead, [sram_capture_lead {*}$pair $scene])}]
      }
    }
    puts [format "flow: read captures behind %s lead their A_CLK by %.3f ns after %d buffers" $gate_net [expr {-$lead}] $round]
    if {$lead >= $sram_capture_margin || $round == $sram_capture_buffers} {
      break
    }
    set net [$block findNet $gate_net]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
    }
    insert_buffer -buffer_cell $sram_capture_buffer -load_pins [get_pins $loads] -buffer_name sram_capture_delay \
      -net_name sram_capture_delay
    incr delay_buffers
    estimate_parasitics -placement
  }
}
set_timing_derate -early 0.95
set_timing_derate -late 1.05
puts "flow: $delay_buffers buffers after the SRAM read gates"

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
