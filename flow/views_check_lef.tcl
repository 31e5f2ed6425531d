# Read-back of the chip abstract

read_lef $::env(TECH_LEF)
read_lef $::env(VIEWS_LEF)

set faults 0
proc fault {text} {
  puts "views: FAIL $text"
  incr ::faults
}

set master [[ord::get_db] findMaster malvern_rake]
if {$master eq "NULL"} {
  puts "views: FAIL no macro malvern_rake in $::env(VIEWS_LEF)"
  exit 1
}
set units [[ord::get_db_tech] getDbUnitsPerMicron]

# Check the outline against the layout's die
lassign $::env(VIEWS_DIE) die_width die_height
set width [expr {double([$master getWidth]) / $units}]
set height [expr {double([$master getHeight]) / $units}]
if {abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001} {
  fault "outline $width x $height um, the die is $die_width x $die_height um"
}
if {[$master getType] ne "BLOCK"} {
  fault "class [$master getType]"
}

# Top routing layer, which carries the pins
set top_layer ""
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    set top_layer $layer
  }
}

# Obstructions by layer
set obstructions {}
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] $box
}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && ![dict exists $obstructions [$layer getName]]} {
    fault "no obstruction on [$layer getName]"
  }
}

# Check every pin of the layout: direction, use, shapes on the top layer clear of obstructions
set expected {}
set channel [open $::env(VIEWS_PINS)]
foreach line [split [read $channel] \n] {
  if {[llength $line] == 3} {
    lappend expected $line
  }
}
close $channel
set checked 0
foreach line $expected {
  lassign $line name direction use
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    fault "no pin $name"
    continue
  }
  if {[$mterm getIoType] ne $direction || [$mterm getSigType] ne $use} {
    fault "pin $name is [$mterm getIoType] [$mterm getSigType], the layout has $direction $use"
  }
  set shapes 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer ne $top_layer} {
        fault "pin $name has a shape on [$layer getName]"
        continue
      }
      incr shapes
      foreach other [expr {[dict exists $obstructions [$layer getName]] ? [dict get $obstructions [$layer getName]] : {}}] {
        if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
          fault "pin $name overlaps an obstruction on [$layer getName]"
          break
        }
      }
    }
  }
  if {!$shapes} {
    fault "pin $name has no shape on [$top_layer getName]"
  }
  incr checked
}
if {[llength [$master getMTerms]] != [llength $expected]} {
  fault "[llength [$master getMTerms]] pins in the abstract, [llength $expected] in the layout"
}

if {$faults} {
  puts "views: LEF FAIL, $faults faults"
  exit 1
}
puts "views: LEF PASS, outline $width x $height um, $checked pins on [$top_layer getName], obstructions on [dict size $obstructions] layers"
