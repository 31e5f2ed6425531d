# Scan chain stitching

set block [ord::get_db_block]
set scan_masters {}
foreach {plain twin} $scan_swap {
  lappend scan_masters $twin
}

# Name the clock and edge of every scan flop, by its name without escapes
# A flop behind a generated clock is listed under its master too, so the generated clock wins.
set flop_domain [dict create]
foreach clock [all_clocks] {
  foreach edge {rise fall} {
    foreach cell [all_registers -cells -edge_triggered -${edge}_clock $clock] {
      set name [get_full_name $cell]
      if {![dict exists $flop_domain $name] || [lindex [dict get $flop_domain $name] 1] eq $scan_main_clock} {
        dict set flop_domain $name [list $edge [get_name $clock]]
      }
    }
  }
}

# Group the flops by clock, falling edge first, and order those of the main clock along rows of bins in a serpentine
set bin_height [expr {20 * $row_height}]
set core [$block getCoreArea]
set main_flops {}
set other_groups [dict create]
set flop_count 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $flop_domain $name]} {
    error "flow: scan flop $name has no clock"
  }
  lassign [dict get $flop_domain $name] edge clock
  lassign [$inst getLocation] x y
  set band [expr {int(($y - [$core yMin]) / [ord::microns_to_dbu $bin_height])}]
  set along [expr {$band % 2 ? -$x : $x}]
  set entry [list [expr {$edge eq "fall" ? 0 : 1}] $band $along $inst $clock]
  if {$clock eq $scan_main_clock} {
    if {$edge eq "fall"} {
      error "flow: $name takes the falling edge of the main clock $scan_main_clock"
    }
    lappend main_flops $entry
  } else {
    dict lappend other_groups $clock $entry
  }
  incr flop_count
}
set main_flops [lsort -integer -index 2 $main_flops]
set main_flops [lsort -integer -index 1 $main_flops]
puts "flow: $flop_count scan flops into $scan_chains chains, [dict size $other_groups] other clocks at their heads"

# Start a chain with each other clock's flops, so that every link between clocks ends on the main clock
if {[dict size $other_groups] > $scan_chains} {
  error "flow: [dict size $other_groups] clocks besides $scan_main_clock for $scan_chains chains"
}
set heads {}
foreach clock [lsort [dict keys $other_groups]] {
  lappend heads [lsort -integer -index 0 [dict get $other_groups $clock]]
}
while {[llength $heads] < $scan_chains} {
  lappend heads {}
}

# Tell whether a flop is a synchronizer's first stage: named so in its wrapper, or sampling another domain or an untimed input
proc samples_other_domain {inst clock} {
  if {[regexp {/stage1\M} [$inst getName]]} {
    return 1
  }
  set data [get_pins [$inst getName]/D]
  foreach start [get_fanin -to $data -startpoints_only -flat] {
    set clocks [get_property $start clocks]
    if {[llength $clocks] == 0} {
      return 1
    }
    foreach other $clocks {
      if {[get_name $other] ne $clock} {
        return 1
      }
    }
  }
  return 0
}

# Tell whether a flop has no working reset, its reset pin tied off
# Such a flop (an SRAM read-data capture flop) holds an unknown value after
# reset, which the scan output pad would show in function mode.
proc lacks_reset {inst} {
  set iterm [$inst findITerm RESET_B]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return 1
  }
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal] && [string match *tie* [[[$other getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Find or make the net on an instance pin
proc pin_net {inst pin name} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Tell whether a flop's clock comes from a clock gate, which holds it still while the gate is shut
proc clock_gated {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [$net getFirstOutput]
  return [expr {$driver ne "NULL" && [string match sg13g2_slgcp* [[[$driver getInst] getMaster] getName]]}]
}

# End each chain on a quiet flop: a gated configuration register nearest its scan_out pad
# The scan output pad drives the board load in function mode too, so a chain that ends on a
# register that changes while the chip runs toggles that load (1.45 mW on scan_out[1] in
# release 1.3). The configuration registers change only when software writes them.
set tails {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set pad [$block findInst u_pad_scan_out_$chain]
  if {$pad eq "NULL"} {
    error "flow: no scan_out pad for chain $chain"
  }
  lassign [[$pad findITerm c2p] getAvgXY] found px py
  set best -1
  set best_distance 0
  set index 0
  foreach entry $main_flops {
    set inst [lindex $entry 3]
    if {[string match $scan_quiet_tail [string map {\\ {}} [$inst getName]]] && [clock_gated $inst]} {
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    incr index
  }
  if {$best < 0} {
    error "flow: no gated flop matching $scan_quiet_tail left to end chain $chain"
  }
  lappend tails [lindex $main_flops $best]
  set main_flops [lreplace $main_flops $best $best]
}

# Fill the chains with the main clock's flops to equal lengths, each from its scan_in pad to its scan_out pad
set first 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {$flop_count / $scan_chains + ($chain < $flop_count % $scan_chains)}]
  set head [lindex $heads $chain]
  set fill [expr {$length - [llength $head] - 1}]
  if {$fill < 1} {
    error "flow: chain $chain has more flops of other clocks than its length"
  }
  set members [concat $head [lrange $main_flops $first [expr {$first + $fill - 1}]] [list [lindex $tails $chain]]]
  incr first $fill

  # Move a synchronizer's first stage or a flop without reset off the end of the chain
  set last [expr {$length - 1}]
  while {[samples_other_domain [lindex $members $last 3] [lindex $members $last 4]]
         || [lacks_reset [lindex $members $last 3]]} {
    incr last -1
    if {$last < 0} {
      error "flow: chain $chain holds only synchronizer first stages and flops without reset"
    }
  }
  if {$last != $length - 1} {
    set tail [lindex $members $last]
    set members [lreplace $members $last $last]
    lappend members $tail
  }

  set scan_in [$block findInst u_pad_scan_in_$chain]
  set scan_out [$block findInst u_pad_scan_out_$chain]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "flow: no scan pads for chain $chain"
  }
  set previous [pin_net $scan_in p2c scan_in_$chain]
  foreach member $members {
    set inst [lindex $member 3]
    [$inst findITerm SCD] connect $previous
    set previous [pin_net $inst Q scan_chain_${chain}_[$inst getId]]
  }

  # Drive the scan output from the last flop in place of its tie cell
  set output [$scan_out findITerm c2p]
  set tied [$output getNet]
  $output disconnect
  $output connect $previous
  if {$tied ne "NULL"} {
    foreach iterm [$tied getITerms] {
      set driver [$iterm getInst]
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [string match sg13g2_tie* [[$driver getMaster] getName]]} {
        if {[llength [$tied getITerms]] == 1} {
          odb::dbInst_destroy $driver
        }
      }
    }
    if {[llength [$tied getITerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  puts "flow: chain $chain of $length flops, ends on [[lindex $members end 3] getName]"
}

# Feed the chain on through a buffer of its own after a flop whose output is a clock
# The output clock divider's register drives the test clock mux, and hold repair leaves a clock
# net alone, so a chain link taken straight from it could not be delayed. Its early clock
# (the divider has a short branch of its own) makes that link miss hold unless it can be.
set link_buffers 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set clock_load 0
  set chain_loads {}
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match sg13g2_mux2* $master] && $pin in {A0 A1}} {
      set output [[[$iterm getInst] findITerm X] getNet]
      foreach load [$output getITerms] {
        if {[string match sg13g2_slgcp* [[[$load getInst] getMaster] getName]] && [[$load getMTerm] getName] eq "CLK"} {
          set clock_load 1
        }
      }
    }
    if {$pin eq "SCD"} {
      lappend chain_loads [get_pins [[$iterm getInst] getName]/SCD]
    }
  }
  if {$clock_load && [llength $chain_loads] > 0} {
    lassign [$inst getLocation] x y
    # Kept from buffer removal, which would join the link to the clock net again
    set buffer [insert_buffer -buffer_cell $scan_link_buffer -load_pins $chain_loads \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name scan_link -net_name scan_link]
    set_dont_touch $buffer
    incr link_buffers
  }
}
puts "flow: $link_buffers chain links after a clock register through a buffer of their own"
