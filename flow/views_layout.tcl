# Netlists, parasitics and abstract of the routed chip

source flow/common.tcl

set views $::env(VIEWS_DIR)
read_views
read_def $::env(VIEWS_DEF)
set block [ord::get_db_block]

# Find the masters without a signal pin
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] { $inst getMaster }]] {
  set signals [lsearch -all -inline -not -regexp [lmap pin [$master getMTerms] { $pin getSigType }] {POWER|GROUND}]
  if {![llength $signals]} {
    lappend physical [$master getName]
  }
}
puts "views: physical cells [lsort $physical]"

# Write the netlists for LVS and for simulation
write_verilog -include_pwr_gnd $views/malvern_rake_lvs.v
write_verilog -remove_cells $physical $views/malvern_rake.v
puts "views: wrote malvern_rake_lvs.v and malvern_rake.v"

# Extract with the nominal rules, then scale the capacitance to the max and min corners
# Sign-off takes the max and min RC corners as the nominal capacitance times 1.12 and 0.88,
# with the resistance unchanged. adjust_rc scales the extracted values each time, not the last scaled ones.
define_process_corner -ext_model_index 0 nom
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/malvern_rake_rc_nom.spef
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $views/malvern_rake_rc_max.spef
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef $views/malvern_rake_rc_min.spef
puts "views: wrote the SPEF of the nom, max and min RC corners"

# Write the abstract
source flow/views_lef.tcl
write_chip_lef $block $views/malvern_rake.lef
puts "views: wrote malvern_rake.lef"
