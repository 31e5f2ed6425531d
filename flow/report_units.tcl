# Cell count by unit

# Count cells, buffers and area under each unit of the core
set unit_cells [dict create]
set unit_area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isPad] || [$master isCover]} {
    continue
  }
  set path [split [$inst getName] /]
  if {[lindex $path 0] eq "u_core" && [llength $path] > 2} {
    set unit [lindex $path 1]
  } elseif {[lindex $path 0] eq "u_core"} {
    set unit rake_core
  } else {
    set unit top
  }
  set kind [expr {[$master isBlock] ? "macros" : ([string match sg13g2_buf_* [$master getName]] ? "buffers" : "logic")}]
  dict incr unit_cells "$unit $kind"
  dict set unit_area $unit [expr {[dict exists $unit_area $unit] ? [dict get $unit_area $unit] : 0.0}]
  if {![$master isBlock]} {
    dict set unit_area $unit [expr {[dict get $unit_area $unit] + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}

# Write the table
set report [open $build_dir/reports/units.rpt w]
puts $report [format "%-16s %8s %8s %8s %12s" unit cells buffers macros cell_um2]
set totals {0 0 0 0.0}
foreach unit [lsort [dict keys $unit_area]] {
  set row {}
  foreach kind {logic buffers macros} {
    lappend row [expr {[dict exists $unit_cells "$unit $kind"] ? [dict get $unit_cells "$unit $kind"] : 0}]
  }
  lassign $row logic buffers macros
  set cells [expr {$logic + $buffers}]
  puts $report [format "%-16s %8d %8d %8d %12.0f" $unit $cells $buffers $macros [dict get $unit_area $unit]]
  lassign $totals total_cells total_buffers total_macros total_area
  set totals [list [expr {$total_cells + $cells}] [expr {$total_buffers + $buffers}] [expr {$total_macros + $macros}] [expr {$total_area + [dict get $unit_area $unit]}]]
}
lassign $totals total_cells total_buffers total_macros total_area
puts $report [format "%-16s %8d %8d %8d %12.0f" total $total_cells $total_buffers $total_macros $total_area]
puts $report [format "cells without buffers %d" [expr {$total_cells - $total_buffers}]]
close $report
puts [format "flow: %d cells, %d without buffers, %.0f um2 of cells" $total_cells [expr {$total_cells - $total_buffers}] $total_area]
