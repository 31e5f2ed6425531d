# Constraints of one mode as sign-off reads them

source flow/common.tcl

foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_views
read_def $::env(VIEWS_DEF)

# Read the mode's SDC on the built tree, with every clock propagated
set ::clock_tree_built 1
source $::env(VIEWS_MODE_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

write_sdc -no_timestamp -digits 4 $::env(VIEWS_SDC)
puts "views: wrote $::env(VIEWS_SDC)"
