# ECO stage

source flow/common.tcl

# The routed layout, or the final one when a trunk net is routed once more
set eco_source [expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "route"}]
open_stage $eco_source
read_bist_mode
set block [ord::get_db_block]
set_routing_layers -signal $route_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$clock_layer_top
stage_hook eco
keep_clock_trunk_layers

set scenes {func_slow func_fast shift_slow shift_fast bist_slow bist_fast}

# Margin of the input ports' slow paths on the flat netlist
# The chip's timing models put the board driver's delay in front of an input's late figures once more,
# so an input path reads about 0.23 ns less through them than on the flat netlist (spi_cs_n in run 40:
# +0.209 ns flat, -0.019 ns through the models). Under this margin the ECO makes the delay cells and
# one-drive buffers on such a path buffers of the set drive, where hold through them keeps the spare.
# These settings stand here, not in flow/settings.tcl, which every stage reads.
set eco_port_setup_margin 0.35
set eco_port_hold_spare 0.2
set eco_port_weak_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 sg13g2_buf_1}
set eco_port_buffer sg13g2_buf_4

# Margin of the unclocked outputs' paths on the flat netlist
# The chip's timing models count these outputs' fixed bound from the least clock-tree delay of the
# launching clock, so a register on a gated branch reads its extra latency once more: scan_out[0] in
# run 44, from a level_min register behind the configuration gate, read +1.348 ns flat and -0.084 ns
# through the models. Under this margin the ECO makes the one- and two-drive inverters and buffers on
# such a path four times stronger, where hold through them keeps the port spare. The ports are the
# constraints' status and scan outputs.
set eco_output_bound_margin 2.0
set eco_bound_outputs {irq bist_done bist_fail scan_out[*]}
set eco_output_stronger {sg13g2_inv_1 sg13g2_inv_4 sg13g2_inv_2 sg13g2_inv_8 sg13g2_buf_1 sg13g2_buf_4
  sg13g2_buf_2 sg13g2_buf_8}

# Tighten the slew limit of every mode
foreach mode {func shift bist} {
  set_mode $mode
  set_max_transition $eco_max_slew [current_design]
}
set_mode func

# Report setup and hold in every scene, and return the scenes that miss the ECO's margins
proc report_slack {tag} {
  set report $::build_dir/reports/eco_$tag.timing.rpt
  report_checks -path_delay max -scenes {func_slow shift_slow bist_slow} -group_path_count 3 -format end > $report
  report_checks -path_delay min -scenes {func_fast shift_fast bist_fast func_slow} -group_path_count 3 -format end >> $report
  set missed {setup {} hold {}}
  foreach scene $::scenes {
    set setup [worst_slack -max -scene $scene]
    set hold [worst_slack -min -scene $scene]
    puts [format "eco: %s %s %s setup WNS %.3f ns TNS %.2f ns, hold WNS %.3f ns TNS %.2f ns" $tag \
      {*}[split $scene _] $setup [total_negative_slack -max -scene $scene] $hold [total_negative_slack -min -scene $scene]]
    if {$setup < $::eco_setup_margin} {
      dict lappend missed setup $scene
    }
    if {$hold < $::eco_hold_margin} {
      dict lappend missed hold $scene
    }
  }
  return $missed
}

# Tell whether a pin drives the board, an output port among them
proc is_board_load_pin {pin} {
  set port [$::block findBTerm $pin]
  if {$port ne "NULL" && [$port getIoType] eq "OUTPUT"} {
    return 1
  }
  foreach pattern $::eco_board_load_pins {
    if {[string match $pattern $pin]} {
      return 1
    }
  }
  return 0
}

# Count the pins over their slew, load and fanout limits
# Board-load pads and ports are left out, and SRAM outputs are held to the kit's load limit.
proc report_limits {tag} {
  set report $::build_dir/reports/eco_$tag.limits.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 4 > $report
  set over {slew 0 capacitance 0 fanout 0}
  set board {}
  set sram {}
  set check ""
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[regexp {^max (slew|capacitance|fanout)$} $line -> check]} {
      continue
    }
    if {[string trim $line] eq "" || [regexp {^-+$} $line] || [regexp {^Pin +Limit} $line]} {
      continue
    }
    if {$check eq "" || ![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+) \(VIOLATED\)$} $line -> pin limit value slack]} {
      close $file
      error "eco: unparsed line in $report: $line"
    }
    set inst [$::block findInst [file dirname $pin]]
    if {$check ne "fanout" && [is_board_load_pin $pin]} {
      dict set board $pin 1
    } elseif {$check eq "capacitance" && $inst ne "NULL" && [[$inst getMaster] isBlock] && $limit < 0.001} {
      dict set sram $pin 1
      if {$value > $::eco_sram_output_load_limit} {
        dict incr over capacitance
      }
    } else {
      dict incr over $check
    }
  }
  close $file
  puts [format "eco: %s %d slew, %d capacitance and %d fanout violations (%d board-load pins and %d SRAM outputs held apart)" \
    $tag [dict get $over slew] [dict get $over capacitance] [dict get $over fanout] [dict size $board] [dict size $sram]]
  return [expr {[dict get $over slew] + [dict get $over capacitance] + [dict get $over fanout]}]
}

# Record every cell's master and place, fill aside
proc cell_states {} {
  set states [dict create]
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $::filler_cells} {
      dict set states [$inst getName] [list $master {*}[$inst getLocation]]
    }
  }
  return $states
}

# Record the pins of every signal net
proc net_pins {} {
  set pins [dict create]
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      lappend terms [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# Time the routed layout on sign-off's RC corners
read_rc_corners $::env(ECO_SPEF_DIR) $scenes
set missed [report_slack before]
set limit_violations [report_limits before]

# Least hold slack through a pin in every scene
proc hold_spare {name} {
  set spare 1e9
  foreach scene $::scenes {
    set hold [lindex [find_timing_paths -through [get_pins $name] -path_delay min -scenes $scene -sort_by_slack] 0]
    if {$hold ne ""} {
      set spare [expr {min($spare, [get_property $hold slack])}]
    }
  }
  return $spare
}

# Find the delay cells and one-drive buffers on the input ports' slow paths under the port margin
# A hold repair of an earlier stage can leave such cells on the trunk that an input shares with the
# removal or hold paths of other registers, whose own branches carry their delay. In run 40 a
# sg13g2_dlygate4sd1_1 and a sg13g2_buf_1 stood on the spi_cs_n trunk ahead of the SPI shifter's
# recovery checks. A cell is taken only where every scene's hold through its output keeps the spare.
proc port_path_cells {} {
  set cells [dict create]
  foreach port [all_inputs -no_clocks] {
    foreach scene {func_slow bist_slow} {
      set end [lindex [find_timing_paths -from $port -path_delay max -scenes $scene -sort_by_slack] 0]
      if {$end eq "" || [get_property $end slack] >= $::eco_port_setup_margin} {
        continue
      }
      foreach point [get_property $end points] {
        set name [get_full_name [get_property $point pin]]
        set iterm [$::block findITerm $name]
        if {$iterm eq "NULL" || ![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] ni $::eco_port_weak_cells} {
          continue
        }
        set spare [hold_spare $name]
        puts [format "eco: %s at %.3f ns in %s passes %s (%s), hold spare %.3f ns" [get_full_name $port] \
          [get_property $end slack] $scene [$inst getName] [[$inst getMaster] getName] $spare]
        if {$spare >= $::eco_port_hold_spare} {
          dict set cells [$inst getName] 1
        }
      }
    }
  }
  return [dict keys $cells]
}
set port_cells [port_path_cells]
puts "eco: [llength $port_cells] cells on input paths under the port margin to make $eco_port_buffer"

# Find the weak inverters and buffers on the unclocked outputs' paths under the output margin
proc output_path_cells {} {
  set cells [dict create]
  foreach port [get_ports $::eco_bound_outputs] {
    set end [lindex [find_timing_paths -to $port -path_delay max -scenes func_slow -sort_by_slack] 0]
    if {$end eq "" || [get_property $end slack] >= $::eco_output_bound_margin} {
      continue
    }
    foreach point [get_property $end points] {
      set name [get_full_name [get_property $point pin]]
      set iterm [$::block findITerm $name]
      if {$iterm eq "NULL" || ![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![dict exists $::eco_output_stronger $master]} {
        continue
      }
      set spare [hold_spare $name]
      puts [format "eco: %s at %.3f ns passes %s (%s), hold spare %.3f ns" [get_full_name $port] \
        [get_property $end slack] [$inst getName] $master $spare]
      if {$spare >= $::eco_port_hold_spare} {
        dict set cells [$inst getName] [dict get $::eco_output_stronger $master]
      }
    }
  }
  return $cells
}
set output_cells [output_path_cells]
puts "eco: [dict size $output_cells] cells on unclocked output paths under the output margin to make stronger"

# Read the trunk nets that the trunk check found narrow or crowded on the routed layout
# The router can leave a default-width jog on a trunk net away from its pins. Such a net is
# routed again below, alone among the routed nets, and the trunk check judges the result.
set trunk_faults {}
set channel [open $::env(ECO_TRUNK_FAULTS)]
foreach name [split [read $channel] \n] {
  if {$name eq ""} {
    continue
  }
  if {[$block findNet $name] eq "NULL"} {
    error "eco: the trunk check names $name, which is not a net of the routed layout"
  }
  lappend trunk_faults $name
}
close $channel
puts "eco: before [llength $trunk_faults] clock trunk nets with faults of the trunk rule"

# Read where the trunk check found each fault
# Routed again as it stands, a trunk net takes the same default-width taper where it passes the
# Metal5 pads of a TopMetal1 strap's via stacks. A routing obstruction of 1 um square over each
# fault sends the second route another way, and is taken off before the layout is saved.
set trunk_fault_places {}
set channel [open $::env(ECO_TRUNK_REPORT)]
foreach line [split [read $channel] \n] {
  if {![regexp {^(width|layer|spacing): (\S+) (\S+) .* at \(([-0-9.]+), ([-0-9.]+)\)$} $line -> kind name layer x y]} {
    continue
  }
  if {$name ni $trunk_faults} {
    error "eco: the trunk report places a fault on $name, which its list of nets leaves out"
  }
  lappend trunk_fault_places [list $layer $x $y]
}
close $channel
if {[llength $trunk_faults] > 0 && [llength $trunk_fault_places] == 0} {
  error "eco: the trunk report gives no place for the faults of [llength $trunk_faults] nets"
}

# Copy the routed database unchanged where nothing misses
# A copy keeps its source's time, so it is stamped now, or make would find it older than its inputs.
if {[dict get $missed setup] eq "" && [dict get $missed hold] eq "" && $limit_violations == 0 && $trunk_faults eq ""
    && $port_cells eq "" && [dict size $output_cells] == 0} {
  if {$eco_source ne "final"} {
    foreach kind {odb def} {
      file copy -force $build_dir/$eco_source.$kind $build_dir/final.$kind
      file mtime $build_dir/final.$kind [clock seconds]
    }
  }
  puts "eco: nothing to repair; final.odb and final.def are copies of $eco_source.odb and $eco_source.def"
  exit
}

# Take the fill out and open an incremental global route
remove_fillers
set cells_before [cell_states]
set pins_before [net_pins]
global_route -start_incremental

# Make the weak cells on the input paths buffers
foreach name $port_cells {
  replace_cell $name $eco_port_buffer
}

# Make the weak cells on the unclocked outputs' paths stronger
dict for {name master} $output_cells {
  replace_cell $name $master
}

# Repair what misses, by sizing and buffering
# The nets of board-load pads and SRAM outputs are held, because repair cannot bring them under
# their Liberty limits and would buffer them in vain.
if {$limit_violations > 0} {
  set held_nets {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isOutputSignal]} {
        continue
      }
      set pin [$inst getName]/[[$iterm getMTerm] getName]
      if {[[$inst getMaster] isBlock] || [is_board_load_pin $pin]} {
        lappend held_nets $net
      }
    }
  }
  foreach net $held_nets {
    $net setDoNotTouch 1
  }
  repair_design
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
}
if {[dict get $missed setup] ne ""} {
  repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
}
if {[dict get $missed hold] ne ""} {
  repair_timing -hold -hold_margin $eco_hold_margin
}

# Place new and resized cells, with the others locked where they stand
set cells_repaired [cell_states]
set resized 0
set inserted 0
set moved 0
set locked {}
dict for {name state} $cells_repaired {
  if {![dict exists $cells_before $name]} {
    incr inserted
  } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $state 0]} {
    incr resized
  } elseif {[dict get $cells_before $name] ne $state} {
    incr moved
  } else {
    set inst [$block findInst $name]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
set removed 0
foreach name [dict keys $cells_before] {
  if {![dict exists $cells_repaired $name]} {
    incr removed
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Take the wires off every net whose pins changed or moved
set cells_after [cell_states]
set shifted 0
foreach inst $locked {
  set name [$inst getName]
  if {[dict get $cells_after $name] ne [dict get $cells_repaired $name]} {
    incr shifted
  }
}
set pins_after [net_pins]
set touched {}
dict for {name pins} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set touched $name 1
  }
}
dict for {name state} $cells_after {
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $state} {
    continue
  }
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
foreach name $trunk_faults {
  dict set touched $name 1
}
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $resized cells resized, $inserted buffers inserted, $removed cells removed, $moved moved by repair and $shifted locked cells by placement, [dict size $touched] nets to reroute"

# Keep the trunk nets' second route off the places of their faults
set obstructions {}
set half [ord::microns_to_dbu 0.5]
foreach place $trunk_fault_places {
  lassign $place layer x y
  set x [ord::microns_to_dbu $x]
  set y [ord::microns_to_dbu $y]
  lappend obstructions [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
}
puts "eco: [llength $obstructions] routing obstructions over the trunk faults"

# Route the touched nets again, fill the rows and join the supplies
global_route -end_incremental -congestion_report_file $build_dir/reports/eco_congestion.rpt
filler_placement $filler_cells
global_connect
check_placement
set drc_report $build_dir/reports/eco_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -droute_time_limit $eco_route_time_limit -verbose 1

# Fail on any violation that the route leaves
if {![file exists $drc_report]} {
  error "eco: the router wrote no violation report"
}
if {[file size $drc_report] > 0} {
  error "eco: the router left violations, see $drc_report"
}
set antenna_violations [check_antennas -report_file $build_dir/reports/eco_antennas.rpt]
if {$antenna_violations > 0} {
  error "eco: $antenna_violations antenna violations left"
}
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
save_stage final
puts "eco: $resized cells resized, $inserted buffers inserted, $removed cells removed, [dict size $touched] nets rerouted, [llength $trunk_faults] of them trunk nets"
