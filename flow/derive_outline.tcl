# Core outline from a final layout

source flow/settings.tcl

# Read the final layout and its placement
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(IO_LEF) $::env(BOND_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}
proc um {dbu} {
  ord::dbu_to_microns $dbu
}

# Sum cell and macro areas as the floorplan check counts them
proc layout_areas {def_file} {
  set db [ord::get_db]
  if {[$db getChip] ne "NULL"} {
    odb::dbChip_destroy [$db getChip]
  }
  read_def $def_file
  set block [ord::get_db_block]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore] && ![$master isFiller]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set site [[lindex [$block getRows] 0] getSite]
  return [list $cell_area $macro_area [um [$site getWidth]] [um [$site getHeight]]]
}

lassign [layout_areas $::env(OUTLINE_PLACE_DEF)] placed_cells
lassign [layout_areas $::env(OUTLINE_FINAL_DEF)] final_cells macro_area site_width row_height
if {$placed_cells <= 0.0 || $final_cells <= 0.0 || $macro_area <= 0.0} {
  error "outline: a layout holds no cells or no macros"
}
set growth [expr {$final_cells / $placed_cells - 1.0}]

# Size the square core for the target utilization
set core_area [expr {($final_cells + $macro_area) / ($core_utilization_target / 100.0)}]
set side [expr {sqrt($core_area)}]
set rows [expr {int(round($side / $row_height))}]
set sites [expr {int(round($rows * $row_height / $site_width))}]
set width [expr {$sites * $site_width}]
set height [expr {$rows * $row_height}]
set utilization [expr {100.0 * ($final_cells + $macro_area) / ($width * $height)}]

puts [format "outline: final cells %.0f um2, placed cells %.0f um2, growth after placement %.1f%%" \
  $final_cells $placed_cells [expr {100.0 * $growth}]]
puts [format "outline: macros %.0f um2, together %.0f um2, %.0f um2 at %.1f%%, a square of %.2f um" \
  $macro_area [expr {$final_cells + $macro_area}] $core_area $core_utilization_target $side]
puts [format "outline: %d rows of %.2f um (%.2f um) by %d sites of %.2f um (%.2f um), %.2f%%" \
  $rows $row_height $height $sites $site_width $width $utilization]
puts [format "outline: set core_rows %d, core_sites %d, core_growth_after_placement %.3f" $rows $sites $growth]
