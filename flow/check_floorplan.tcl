# Floorplan and scan rules

source flow/settings.tcl

set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}
proc pass {message} {
  puts "pass $message"
}

# Read the placed design
set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$::env(FLOW_BUILD)/place.def"}]
puts "check: $def_file"
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(IO_LEF) $::env(BOND_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
proc um {dbu} {
  ord::dbu_to_microns $dbu
}

# Sort the instances
set macros {}
set cells {}
set pads_found {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master isPad]} {
    lappend pads_found $inst
  } elseif {[$master isCore] && ![$master isFiller]} {
    lappend cells $inst
  }
}
puts "check: [llength $macros] macros, [llength $cells] cells, [llength $pads_found] pads and pad fillers"

# Check the core outline against the settings
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
if {abs($core_width - $core_height) > 1.0} {
  fail [format "core is %.2f x %.2f um, not square" $core_width $core_height]
} else {
  pass [format "core is square, %.2f x %.2f um" $core_width $core_height]
}
set rows [llength [$block getRows]]
if {[llength [$block getRows]] == 0} {
  fail "the design has no rows"
}

# Check the core outline against the frozen one of the settings
# The outline was derived from the final layout of run 27, the netlist of release 1.3.
set site [[lindex [$block getRows] 0] getSite]
set frozen_width [expr {$core_sites * [um [$site getWidth]]}]
set frozen_height [expr {$core_rows * [um [$site getHeight]]}]
if {abs($core_width - $frozen_width) > 0.01 || abs($core_height - $frozen_height) > 0.01} {
  fail [format "core is %.2f x %.2f um, not the frozen outline, %.2f x %.2f um" \
    $core_width $core_height $frozen_width $frozen_height]
} else {
  pass [format "core is the frozen outline, %d rows of %d sites" $core_rows $core_sites]
}

# Check utilization
# On a placed layout the growth that the clock tree and repair still add is counted in, and the
# estimate must lie within 2 points of the target. A routed layout (CHECK_ROUTED set) has had that
# growth, and must read the target when rounded to a whole percent.
if {[info exists ::env(CHECK_ROUTED)]} {
  set core_growth_after_placement 0.0
  set band 0.5
} else {
  set band 2.0
}
set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set macro_area 0.0
foreach inst $macros {
  set macro_area [expr {$macro_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
}
set core_area [expr {$core_width * $core_height}]
set placed_utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set final_utilization [expr {100.0 * ($cell_area * (1.0 + $core_growth_after_placement) + $macro_area) / $core_area}]
set message [format "utilization %.2f%% placed, %.2f%% with %.1f%% growth, target %.1f%% within %.1f points (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
  $placed_utilization $final_utilization [expr {100 * $core_growth_after_placement}] $core_utilization_target $band \
  $cell_area $macro_area $core_area]
if {$final_utilization >= $core_utilization_target + $band || $final_utilization < $core_utilization_target - $band} {
  fail $message
} else {
  pass $message
}

# Check each macro's orientation, grid and keep-outs
set orientation_faults 0
foreach inst $macros {
  set orientation [$inst getOrient]
  if {$orientation ni {R0 MX}} {
    fail "[$inst getName] is placed $orientation, not R0 or MX"
    incr orientation_faults
  }
}
if {$orientation_faults == 0} {
  pass "[llength $macros] macros placed R0 or MX"
}
set keepout_faults 0
foreach inst $macros {
  set box [$inst getBBox]
  set pin_halo [ord::microns_to_dbu [expr {$halo_pin_edge - 0.01}]]
  set side_halo [ord::microns_to_dbu [expr {$halo_side - 0.01}]]
  set south [expr {[$inst getOrient] eq "R0" ? $pin_halo : $side_halo}]
  set north [expr {[$inst getOrient] eq "MX" ? $pin_halo : $side_halo}]
  set llx [expr {[$box xMin] - $side_halo}]
  set lly [expr {[$box yMin] - $south}]
  set urx [expr {[$box xMax] + $side_halo}]
  set ury [expr {[$box yMax] + $north}]
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] > $llx && [$cell_box xMin] < $urx && [$cell_box yMax] > $lly && [$cell_box yMin] < $ury} {
      fail "[$cell getName] lies inside the keep-out of [$inst getName]"
      incr keepout_faults
      break
    }
  }
}
if {$keepout_faults == 0} {
  pass "no cell within $halo_pin_edge um of a pin edge or $halo_side um of another macro side"
}

# Check that facing pairs face their channels
proc macro_matching {pattern} {
  foreach inst $::macros {
    if {[regexp $pattern [$inst getName]]} {
      return $inst
    }
  }
  fail "no macro matches $pattern"
  return ""
}
proc check_pair {upper lower channel} {
  set above [macro_matching $upper]
  set below [macro_matching $lower]
  if {$above eq "" || $below eq ""} {
    return
  }
  set gap [um [expr {[[$above getBBox] yMin] - [[$below getBBox] yMax]}]]
  set name "[$above getName] over [$below getName]"
  if {[$above getOrient] ne "R0" || [$below getOrient] ne "MX"} {
    fail "$name: pins do not face each other ([$above getOrient] over [$below getOrient])"
  } elseif {abs($gap - $channel) > 0.1 * $channel} {
    fail [format "%s: channel of %.1f um, not about %.0f um" $name $gap $channel]
  } else {
    pass [format "%s face a channel of %.1f um" $name $gap]
  }
}
for {set channel 0} {$channel < 4} {incr channel} {
  check_pair "hist_c${channel}_b0" "hist_c${channel}_b1" $history_channel
}
check_pair fstate fgain $finger_channel
foreach pattern {ncs_even ncs_odd} {
  set inst [macro_matching $pattern]
  if {$inst eq ""} {
    continue
  }
  if {[$inst getOrient] ne "R0" || [$core yMax] - [[$inst getBBox] yMax] > [ord::microns_to_dbu 3.78]} {
    fail "[$inst getName] is not along the north edge with its pins facing south"
  } else {
    pass "[$inst getName] lies along the north edge, pins facing south"
  }
}

# Check that every pad stands on its side
set die [$block getDieArea]
proc pad_side {inst} {
  set box [$inst getBBox]
  set die [$::block getDieArea]
  set depth [ord::microns_to_dbu [expr {$::seal_ring_room + $::bond_pad_size + $::pad_height + 1.0}]]
  if {[$box yMin] >= [$die yMax] - $depth} {
    return north
  } elseif {[$box yMax] <= [$die yMin] + $depth} {
    return south
  } elseif {[$box xMax] <= [$die xMin] + $depth} {
    return west
  } elseif {[$box xMin] >= [$die xMax] - $depth} {
    return east
  }
  return core
}
set side_faults 0
set pads_checked 0
foreach side {north east south west} {
  foreach pad $pads($side) {
    set inst ""
    foreach candidate $pads_found {
      regsub -all {_} [string range [$candidate getName] 6 end] {} key
      regsub -all {_} $pad {} wanted
      if {[string match u_pad_* [$candidate getName]] && $key eq $wanted} {
        set inst $candidate
      }
    }
    if {$inst eq ""} {
      fail "no pad for $pad"
      incr side_faults
    } elseif {[pad_side $inst] ne $side} {
      fail "[$inst getName] stands on the [pad_side $inst] side, not $side"
      incr side_faults
    }
    incr pads_checked
  }
}
if {$side_faults == 0} {
  pass "$pads_checked pads on their sides"
}

# Follow each scan chain from its scan_in pad to its scan_out pad, through buffers and inverters
proc chain_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend loads [list flop $inst]
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set loads [concat $loads [chain_loads [$output getNet]]]
        }
      }
    } elseif {[$inst getName] eq $::chain_end} {
      lappend loads [list end $inst]
    }
  }
  return $loads
}
set scan_masters {}
foreach {plain twin} $scan_swap {
  lappend scan_masters $twin
}
set flops_on_chains 0
set lengths {}
set chained [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set scan_in [$block findInst u_pad_scan_in_$chain]
  set scan_out [$block findInst u_pad_scan_out_$chain]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    fail "no scan pads for chain $chain"
    continue
  }
  set ::chain_end [$scan_out getName]
  set net [[$scan_in findITerm p2c] getNet]
  set length 0
  set last ""
  set reached 0
  while {$net ne "NULL"} {
    set next {}
    foreach load [chain_loads $net] {
      lassign $load kind inst
      if {$kind eq "end"} {
        set reached 1
      } else {
        lappend next $inst
      }
    }
    if {$reached || [llength $next] != 1} {
      if {!$reached} {
        fail "chain $chain splits or stops after $length flops ([llength $next] scan loads after [$net getName])"
      }
      break
    }
    set last [lindex $next 0]
    if {[dict exists $chained [$last getName]]} {
      fail "[$last getName] is on two chains"
      break
    }
    dict set chained [$last getName] $chain
    incr length
    set net [[$last findITerm Q] getNet]
  }
  lappend lengths $length
  incr flops_on_chains $length
  if {$reached && $last ne ""} {
    pass "chain $chain of $length flops ends at [$scan_out getName] on [$last getName]"
    if {[regexp {/stage1\M} [$last getName]]} {
      fail "chain $chain ends on the first stage of a synchronizer, [$last getName]"
    }
  } else {
    fail "chain $chain does not reach [$scan_out getName]"
  }
}

# Check that every flop is a scan flop on a chain, and that the chains are even
set plain_flops 0
set scan_flops 0
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if {[lsearch -exact $scan_masters $name] >= 0} {
    incr scan_flops
  } elseif {[lsearch -exact $scan_swap $name] >= 0} {
    incr plain_flops
  }
}
if {$plain_flops > 0} {
  fail "$plain_flops flops are not scan flops"
}
if {$flops_on_chains != $scan_flops} {
  fail "$flops_on_chains of $scan_flops scan flops are on the chains"
} else {
  pass "all $scan_flops scan flops are on the chains"
}
if {[llength $lengths] != $scan_chains || [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fail "chain lengths $lengths differ by more than one flop"
} else {
  pass "$scan_chains chains of lengths $lengths"
}

# Check the routing layers against the limits of the level
set limits_file [expr {[info exists ::env(CHECK_LIMITS)] ? $::env(CHECK_LIMITS) : ""}]
if {$limits_file eq "" || [catch {open $limits_file} limits]} {
  puts "check_floorplan: FAIL no limits file '$limits_file' (CHECK_LIMITS)"
  exit 1
}
set limits_text [read $limits]
close $limits
puts "check_floorplan: layers against $limits_file"
if {![regexp {\[routing\][^\[]*top_layer\s*=\s*"([^"]+)"} $limits_text -> top_layer]} {
  fail "no routing top_layer in the limits"
  set top_layer ""
}
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $signal_layer_top] getRoutingLevel]
if {$signal_layer_top ne $top_layer} {
  fail "signals reach $signal_layer_top in the settings, the limit is $top_layer"
} elseif {[[$tech findLayer $signal_layer_bottom] getRoutingLevel] != 1 || [[$tech findLayer $route_layer_bottom] getRoutingLevel] < 1} {
  fail "signal layers $signal_layer_bottom and $route_layer_bottom do not start at Metal1"
} else {
  pass "signals on $signal_layer_bottom to $signal_layer_top, routed from $route_layer_bottom"
}
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
        && [[$decoder getLayer] getRoutingLevel] > $top_level} {
      incr high_wires
      break
    }
  }
}
if {$high_wires > 0} {
  fail "$high_wires signal nets have wires above $signal_layer_top"
} else {
  pass "no signal wire above $signal_layer_top"
}

# Check that every macro lies inside the core and overlaps no other macro
set illegal_macros 0
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "[$inst getName] reaches outside the core"
    incr illegal_macros
  }
  foreach other $macros {
    if {[$other getName] <= [$inst getName]} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "[$inst getName] overlaps [$other getName]"
      incr illegal_macros
    }
  }
}
if {$illegal_macros == 0} {
  pass "every macro lies inside the core and apart from the others"
}

# Check that every supply pin of every instance is on a supply net
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || !([$net getSigType] in {POWER GROUND})} {
      incr open_supplies
      if {$open_supplies <= 10} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      }
    }
  }
}
if {$open_supplies == 0} {
  pass "every supply pin is on a supply net"
} elseif {$open_supplies > 10} {
  fail "[expr {$open_supplies - 10}] more supply pins are on no supply net"
}

if {$failures > 0} {
  puts "check_floorplan: $failures rules failed"
  exit 1
}
puts "check_floorplan: all rules met"
