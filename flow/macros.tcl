# Macro placement

# List the instances of a macro master
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Pick the one macro whose name matches a pattern
proc macro_named {macros pattern} {
  set found {}
  foreach inst $macros {
    if {[regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "flow: [llength $found] macros match $pattern"
  }
  return [lindex $found 0]
}

# Place a macro with its lower left corner at core coordinates, on the site and row grid
proc place_at {inst x y orientation} {
  global core_margin site_width row_height
  set x [expr {$core_margin + floor($x / $site_width + 1e-6) * $site_width}]
  set y [expr {$core_margin + floor($y / $row_height + 1e-6) * $row_height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "flow: %s %s at %.2f %.2f" [$inst getName] $orientation $x $y]
}

set history [macros_of RM_IHPSG13_1P_512x32_c2_bm_bist]
set sums [macros_of RM_IHPSG13_1P_512x64_c2_bm_bist]
set fingers [macros_of RM_IHPSG13_1P_64x64_c2_bm_bist]
if {[llength $history] != 8 || [llength $sums] != 2 || [llength $fingers] != 2} {
  error "flow: expected 8, 2 and 2 macros, found [llength $history], [llength $sums] and [llength $fingers]"
}
set history_width [ord::dbu_to_microns [[[lindex $history 0] getMaster] getWidth]]
set history_height [ord::dbu_to_microns [[[lindex $history 0] getMaster] getHeight]]
set sums_width [ord::dbu_to_microns [[[lindex $sums 0] getMaster] getWidth]]
set sums_height [ord::dbu_to_microns [[[lindex $sums 0] getMaster] getHeight]]
set fingers_width [ord::dbu_to_microns [[[lindex $fingers 0] getMaster] getWidth]]
set fingers_height [ord::dbu_to_microns [[[lindex $fingers 0] getMaster] getHeight]]

# Sums along the north edge, pins facing south, apart at the centre for the north pads
set north_y [expr {$core_height - $sums_height}]
place_at [macro_named $sums {even}] 0 $north_y R0
place_at [macro_named $sums {odd}] [expr {$core_width - $sums_width}] $north_y R0

# History in two columns of facing pairs, bank 0 above its channel and bank 1 below it
# Channels 0 and 1 share the upper channel, 2 and 3 the lower one, so front-end writes enter from the west
set pair_height [expr {2 * $history_height + $history_channel}]
set history_top [expr {$core_height - $sums_height - $ncs_band}]
set history_left $halo_side
for {set channel 0} {$channel < 4} {incr channel} {
  set column [expr {$channel % 2}]
  set pair [expr {$channel / 2}]
  set x [expr {$history_left + $column * ($history_width + $halo_side)}]
  set pair_top [expr {$history_top - $pair * ($pair_height + $history_back_gap)}]
  place_at [macro_named $history "hist_c${channel}_b0"] $x [expr {$pair_top - $history_height}] R0
  place_at [macro_named $history "hist_c${channel}_b1"] $x [expr {$pair_top - $pair_height}] MX
}

# Finger state above the path gains in the south-east corner, facing their channel
set finger_x [expr {$core_width - $fingers_width}]
place_at [macro_named $fingers {fgain}] $finger_x 0 MX
place_at [macro_named $fingers {fstate}] $finger_x [expr {$fingers_height + $finger_channel}] R0

# Keep cells off each macro, 5 um from its pin edge and 40 um from the other sides
set core_llx [ord::microns_to_dbu $core_margin]
set core_urx [ord::microns_to_dbu [expr {$core_margin + $core_width}]]
set core_ury [ord::microns_to_dbu [expr {$core_margin + $core_height}]]
set pin_halo [ord::microns_to_dbu $halo_pin_edge]
set side_halo [ord::microns_to_dbu $halo_side]
foreach inst [concat $history $sums $fingers] {
  set box [$inst getBBox]
  set south [expr {[$inst getOrient] eq "R0" ? $pin_halo : $side_halo}]
  set north [expr {[$inst getOrient] eq "MX" ? $pin_halo : $side_halo}]
  set llx [expr {max($core_llx, [$box xMin] - $side_halo)}]
  set lly [expr {max($core_llx, [$box yMin] - $south)}]
  set urx [expr {min($core_urx, [$box xMax] + $side_halo)}]
  set ury [expr {min($core_ury, [$box yMax] + $north)}]
  odb::dbBlockage_create $block $llx $lly $urx $ury
}

# Take the rows off the macros and their pin-edge keep-out
cut_rows -halo_width_x $halo_pin_edge -halo_width_y $halo_pin_edge
