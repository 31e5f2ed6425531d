# Power grid

set_voltage_domain -name CORE -power $supply_net -ground $ground_net

# Core ring on TopMetal1 and TopMetal2, fed from the core supply pads
define_pdn_grid -name core_grid -voltage_domains CORE -connect_to_pads
add_pdn_ring -grid core_grid -layers {TopMetal2 TopMetal1} -widths 10.0 -spacings 5.0 -core_offsets 4.0 -connect_to_pads

# Rails along the rows
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins

# TopMetal1 north and south, with via stacks down to every rail it crosses
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 3.2 -pitch 60.0 -offset 20.0 -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# TopMetal2 east and west
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 4.0 -pitch 60.0 -offset 20.0 -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# Metal5 over the SRAMs across their upright Metal4 supply pins, joined to TopMetal1
# The straps take 4 um of every 20 um of Metal5, so signals still cross the macros there
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_1P_.*} -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -pitch 20.0 -offset 6.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen
