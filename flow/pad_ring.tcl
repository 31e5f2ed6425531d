# Pad ring

# Name a pad by its port or supply, with any index joined on
proc pad_key {name} {
  regsub {^u_pad_} $name {} key
  regsub -all {_} $key {} key
  return $key
}

# Make the pad rows outside the bond pads and the seal ring
# The platform's pad views have no corner site, so one is made to the corner cell's size.
set pad_row_offset [expr {$seal_ring_room + $bond_pad_size}]
make_fake_io_site -name pad_corner_site -width $pad_height -height $pad_height
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite -corner_site pad_corner_site -offset $pad_row_offset

# Find the pad instances by their masters
set pad_instances {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    dict set pad_instances [pad_key [$inst getName]] [$inst getName]
  }
}
puts "flow: [dict size $pad_instances] pads"

# Place each side in the order of the pad table
set placed_pads 0
foreach side {north east south west} {
  set names {}
  foreach pad $pads($side) {
    set key [pad_key $pad]
    if {![dict exists $pad_instances $key]} {
      error "flow: no pad instance for $pad on the $side side"
    }
    lappend names [dict get $pad_instances $key]
  }
  place_pads -row IO_[string toupper $side] $names
  incr placed_pads [llength $names]
}
if {$placed_pads != [dict size $pad_instances]} {
  error "flow: $placed_pads pads in the pad table, [dict size $pad_instances] in the netlist"
}

# Close the ring with corners and fillers
place_corners sg13g2_Corner
set pad_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach side {NORTH EAST SOUTH WEST} {
  place_io_fill -row IO_$side {*}$pad_fillers
}
connect_by_abutment

# Put a bond pad outside each pad, centred on its 80 um width
place_bondpad -bond bondpad_70x70 -offset [list 5.0 [expr {-$bond_pad_size}]] [dict values $pad_instances]

# Put each port's pin on the bond pad's Metal5
# The bond pad carries its pin on every metal from Metal2 to TopMetal2, and
# the specification holds signal nets and ports to Metal5 and below.
set port_layer [[[ord::get_db] getTech] findLayer $signal_layer_top]
set moved_pins 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set boxes [$bpin getBoxes]
    if {[llength $boxes] != 1 || [[[lindex $boxes 0] getTechLayer] getRoutingLevel] <= [$port_layer getRoutingLevel]} {
      continue
    }
    set box [lindex $boxes 0]
    set outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin $port_layer {*}$outline
    incr moved_pins
  }
}
puts "flow: $moved_pins port pins put on $signal_layer_top at their bond pads"
remove_io_rows
