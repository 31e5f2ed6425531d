# Chip abstract

# Micron text of a database length
proc lef_um {block value} {
  format %.3f [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

proc lef_rect {block x0 y0 x1 y1} {
  return "RECT [lef_um $block $x0] [lef_um $block $y0] [lef_um $block $x1] [lef_um $block $y1] ;"
}

# Bond pad under a pin shape and the top layer of its pad pin
# Each port pin of the layout lies on a bond pad, and the abstract puts it on the bond pad's top metal.
proc bond_pad_top {block box} {
  if {![info exists ::bond_pads]} {
    set ::bond_pads [lsearch -all -inline -exact -index 1 [lmap inst [$block getInsts] { list $inst [[$inst getMaster] getType] }] COVER]
  }
  set found {}
  foreach entry $::bond_pads {
    set inst [lindex $entry 0]
    set bbox [$inst getBBox]
    if {[$bbox xMin] <= [$box xMin] && [$bbox yMin] <= [$box yMin] && [$bbox xMax] >= [$box xMax] && [$bbox yMax] >= [$box yMax]} {
      set found $inst
      break
    }
  }
  if {$found eq ""} {
    error "no bond pad under the pin shape at [$box xMin] [$box yMin]"
  }
  set top ""
  foreach mterm [[$found getMaster] getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        set layer [$geometry getTechLayer]
        if {$top eq "" || [$layer getRoutingLevel] > [$top getRoutingLevel]} {
          set top $layer
        }
      }
    }
  }
  list $found $top
}

# Parts of a rectangle outside a set of holes, in horizontal slabs
proc rect_minus {outer holes} {
  lassign $outer x0 y0 x1 y1
  set ys [list $y0 $y1]
  foreach hole $holes {
    lappend ys [lindex $hole 1] [lindex $hole 3]
  }
  set ys [lsort -integer -unique $ys]
  set pieces {}
  foreach ya [lrange $ys 0 end-1] yb [lrange $ys 1 end] {
    if {$ya < $y0 || $yb > $y1} continue
    set cuts {}
    foreach hole $holes {
      lassign $hole hx0 hy0 hx1 hy1
      if {$hy0 <= $ya && $hy1 >= $yb} {
        lappend cuts [list $hx0 $hx1]
      }
    }
    set x $x0
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut cx0 cx1
      if {$cx0 > $x} {
        lappend pieces [list $x $ya $cx0 $yb]
      }
      set x [expr {max($x, $cx1)}]
    }
    if {$x < $x1} {
      lappend pieces [list $x $ya $x1 $yb]
    }
  }
  return $pieces
}

proc write_chip_lef {block file} {
  set die [$block getDieArea]
  set dx [$die xMin]
  set dy [$die yMin]
  set out [open $file w]
  puts $out "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
  puts $out "UNITS\n  DATABASE MICRONS [$block getDbUnitsPerMicron] ;\nEND UNITS\n"
  set top [$block getName]
  puts $out "MACRO $top"
  puts $out "  CLASS BLOCK ;"
  puts $out "  FOREIGN $top 0 0 ;"
  puts $out "  ORIGIN 0 0 ;"
  puts $out "  SIZE [lef_um $block [$die dx]] BY [lef_um $block [$die dy]] ;"

  # Pins on the bond pads' top metal
  set holes {}
  set pin_layers {}
  foreach bterm [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} [$block getBTerms]] {
    puts $out "  PIN [$bterm getName]"
    puts $out "    DIRECTION [$bterm getIoType] ;"
    puts $out "    USE [$bterm getSigType] ;"
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lassign [bond_pad_top $block $box] pad layer
        set rect [list [expr {[$box xMin] - $dx}] [expr {[$box yMin] - $dy}] [expr {[$box xMax] - $dx}] [expr {[$box yMax] - $dy}]]
        puts $out "    PORT\n      LAYER [$layer getName] ;\n        [lef_rect $block {*}$rect]\n    END"
        lappend holes $rect
        dict set pin_layers [$layer getName] 1
      }
    }
    puts $out "  END [$bterm getName]"
  }
  if {[dict size $pin_layers] != 1} {
    error "pins on more than one layer: [dict keys $pin_layers]"
  }
  set pin_layer [lindex [dict keys $pin_layers] 0]

  # Obstruct every routing layer, the pin layer around the pins
  set outline [list 0 0 [$die dx] [$die dy]]
  puts $out "  OBS"
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    puts $out "    LAYER [$layer getName] ;"
    set pieces [expr {[$layer getName] eq $pin_layer ? [rect_minus $outline $holes] : [list $outline]}]
    foreach piece $pieces {
      puts $out "      [lef_rect $block {*}$piece]"
    }
  }
  puts $out "  END\nEND $top\n\nEND LIBRARY"
  close $out
}
