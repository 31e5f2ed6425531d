# Port registers at their pads
#
# Every register that drives an output pad or takes its D input straight from an input pad
# is placed at the core edge in front of its pad, found from the pad's core-side pin. The
# output clock's divider, test clock mux, clock gate and the inverter that clocks the bus
# registers on the falling edge stand at the out_clk pad. The cells are legalized with the
# rest of the placement and then held FIRM, so that later steps do not draw them away.
# Sourced by the placement stage after the first global placement, before the chains are
# stitched, so that the scan order sees the new places.

set block [ord::get_db_block]
set core [$block getCoreArea]
set ::port_gap [ord::microns_to_dbu $::port_register_gap]

# Side of the core that a pad stands on, from the pad lists of the settings
proc pad_side {pad_name} {
  foreach side {north south east west} {
    foreach name $::pads($side) {
      if {"u_pad_$name" eq $pad_name} {
        return $side
      }
    }
  }
  return ""
}

# Tell whether an instance is a register of the kit
proc is_register {inst} {
  regexp {^sg13g2_s?df} [[$inst getMaster] getName]
}

# Keep a point out of the macros and their keep-outs, moving it along the core edge
proc clear_of_macros {x y side} {
  set halo [ord::microns_to_dbu $::halo_side]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
      continue
    }
    set core [[ord::get_db_block] getCoreArea]
    if {$side in {east west}} {
      # Move up or down past the macro, toward the core's middle when both are open
      if {$y0 <= [$core yMin]} {
        set y $y1
      } elseif {$y1 >= [$core yMax]} {
        set y $y0
      } else {
        set y [expr {$y - $y0 < $y1 - $y ? $y0 : $y1}]
      }
    } else {
      if {$x0 <= [$core xMin]} {
        set x $x1
      } elseif {$x1 >= [$core xMax]} {
        set x $x0
      } else {
        set x [expr {$x - $x0 < $x1 - $x ? $x0 : $x1}]
      }
    }
  }
  return [list $x $y]
}

# Place an instance at the core edge in front of a point on a pad side
# Its origin is set so that the cell stands inside the core at the gap from the edge.
proc place_at_edge {inst x y side} {
  set core [[ord::get_db_block] getCoreArea]
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  lassign [clear_of_macros $x $y $side] x y
  switch $side {
    east  { set ox [expr {[$core xMax] - $::port_gap - $width}]; set oy [expr {$y - $height / 2}] }
    west  { set ox [expr {[$core xMin] + $::port_gap}]; set oy [expr {$y - $height / 2}] }
    north { set ox [expr {$x - $width / 2}]; set oy [expr {[$core yMax] - $::port_gap - $height}] }
    south { set ox [expr {$x - $width / 2}]; set oy [expr {[$core yMin] + $::port_gap}] }
  }
  set ox [expr {max([$core xMin], min($ox, [$core xMax] - $width))}]
  set oy [expr {max([$core yMin], min($oy, [$core yMax] - $height))}]
  $inst setLocation $ox $oy
  $inst setPlacementStatus PLACED
}

# The core-side pin of a pad and its point
proc pad_pin {pad} {
  foreach iterm [$pad getITerms] {
    if {[[$iterm getMTerm] getName] in {c2p p2c} && [$iterm getNet] ne "NULL"} {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [$pad getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      return [list $iterm $x $y]
    }
  }
  return ""
}

# Collect the port registers of every signal pad
set port_registers {}
set port_lines {}
foreach pad [$block getInsts] {
  if {![string match sg13g2_IOPad* [[$pad getMaster] getName]]} {
    continue
  }
  set side [pad_side [$pad getName]]
  set found [pad_pin $pad]
  if {$side eq "" || $found eq ""} {
    continue
  }
  lassign $found pin x y
  set registers {}
  foreach iterm [[$pin getNet] getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $pad || ![is_register $inst]} {
      continue
    }
    set name [[$iterm getMTerm] getName]
    if {[$pin getMTerm] ne "NULL" && [[$pin getMTerm] getName] eq "c2p" && $name eq "Q"} {
      lappend registers $inst
    } elseif {[[$pin getMTerm] getName] eq "p2c" && $name eq "D"} {
      lappend registers $inst
    }
  }
  foreach inst $registers {
    place_at_edge $inst $x $y $side
    lappend port_registers $inst
    lappend port_lines "[$pad getName] [$inst getName]"
  }
}
puts "flow: [llength $port_registers] port registers placed at their pads"
foreach line $port_lines {
  puts "flow:   $line"
}

# The output clock's cells at the out_clk pad
# The forwarded clock and the bus registers share the path from the clock pad to the clock gate,
# which the chip's timing models cannot credit, so the divider, the test clock mux, the gate and
# the falling-edge inverter stand together at the pad, and the tree gives the divider a short path.
set out_clock_pad [$block findInst u_pad_out_clk]
lassign [pad_pin $out_clock_pad] out_clock_pin out_clock_x out_clock_y
lassign [output_clock_cells] divider_registers test_mux out_clock_gate
set out_clock_inverters {}
foreach iterm [[$out_clock_pin getNet] getITerms] {
  if {[$iterm isInputSignal] && [string match sg13g2_inv* [[[$iterm getInst] getMaster] getName]]} {
    lappend out_clock_inverters [$iterm getInst]
  }
}
if {[llength $out_clock_inverters] != 1} {
  error "flow: [llength $out_clock_inverters] inverters on the out_clk net, where one clocks the bus registers"
}
set out_clock_inverter [lindex $out_clock_inverters 0]
replace_cell [$out_clock_inverter getName] $output_clock_inverter
set out_clock_cells [concat $divider_registers [list $test_mux $out_clock_gate $out_clock_inverter]]
set step [ord::microns_to_dbu 6.0]
set offset [expr {-$step * ([llength $out_clock_cells] - 1) / 2}]
foreach inst $out_clock_cells {
  place_at_edge $inst $out_clock_x [expr {$out_clock_y + $offset}] [pad_side [$out_clock_pad getName]]
  set offset [expr {$offset + $step}]
}
puts "flow: output clock cells at the out_clk pad: [join [lmap inst $out_clock_cells {$inst getName}] {, }]"

# Legalize, then hold the moved cells through the timing-driven global placement
# They are released once it is done, so that legalization may shift them a little when
# timing repair resizes them.
detailed_placement
set ::port_held_cells [concat $port_registers $out_clock_cells]
foreach inst $::port_held_cells {
  $inst setPlacementStatus FIRM
}
set port_register_report [open $::build_dir/reports/port_registers.txt w]
puts $port_register_report "# Port registers and output clock cells after legalization: pad, register, distance in um (Manhattan, pad pin to cell centre)"
foreach line $port_lines {
  lassign $line pad_name inst_name
  set pad [$block findInst $pad_name]
  set inst [$block findInst $inst_name]
  lassign [pad_pin $pad] pin x y
  set box [$inst getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  puts $port_register_report [format "%s %s %.1f" $pad_name $inst_name [ord::dbu_to_microns [expr {abs($cx - $x) + abs($cy - $y)}]]]
}
foreach inst $out_clock_cells {
  set box [$inst getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  puts $port_register_report [format "u_pad_out_clk %s %.1f" [$inst getName] \
    [ord::dbu_to_microns [expr {abs($cx - $out_clock_x) + abs($cy - $out_clock_y)}]]]
}
close $port_register_report
