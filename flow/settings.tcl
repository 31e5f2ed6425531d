# Flow settings

# Design
set design_top malvern_rake
set supply_net VDD
set ground_net VSS

# Core outline, a square at 56% utilization of the netlist of release 1.3 as its final layout holds it
# Run 27 held cells of 1,342,315 um2 in its final layout (after scan, clock tree, hold repair and ECO,
# without fill, as the floorplan check counts them), grown by 5.7% from 1,269,476 um2 at placement.
# With the twelve macros' 1,038,942 um2 they make 2,381,257 um2, which at 56% asks for 4,252,245 um2,
# a square of 2,062.10 um: 546 rows of 3.78 um (2,063.88 um) by 4,300 sites of 0.48 um (2,064.00 um),
# 55.90% (make outline on run 27). The growth after placement is run 27's.
set core_rows 546
set core_sites 4300
set core_utilization_target 56.0
set core_growth_after_placement 0.057

# Ring around the core: core ring room, pad cells, bond pads and seal ring
set core_ring_room 40.0
set pad_height 180.0
set bond_pad_size 70.0
set seal_ring_room 70.0

# Pad order by side, west and east from south to north, north and south from west to east
set pads(north) {vss_north_0 vdd_north_0 iovss_north clk rst_n iovdd_north vdd_north_1 vss_north_1}
set pads(west) {vss_west_0 vdd_west_0 adc_bclk adc_fsync_0 adc_sdata_0 iovss_west iovdd_west adc_fsync_1 adc_sdata_1 vdd_west_1 vss_west_1}
set pads(east) {
  vss_east_0 out_data_0 out_data_1 out_data_2 out_data_3 out_data_4 out_data_5 out_data_6 out_data_7
  iovss_east out_clk out_valid out_last iovdd_east
  out_data_8 out_data_9 out_data_10 out_data_11 out_data_12 out_data_13 out_data_14 out_data_15 vdd_east_0
}
set pads(south) {
  vss_south_0 spi_sck spi_cs_n spi_mosi spi_miso irq vdd_south_0 test_mode scan_clk scan_en
  iovss_south scan_in_0 scan_in_1 scan_in_2 scan_in_3 iovdd_south scan_out_0 scan_out_1 scan_out_2 scan_out_3
  bist_done bist_fail
}

# Macro keep-outs and channels
set halo_pin_edge 5.0
set halo_side 40.0
set history_channel 120.0
set finger_channel 120.0
set history_back_gap 40.0
set ncs_band 200.0

# Scan
set scan_chains 4
set scan_main_clock core_clk
set scan_swap {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# Scan enable tree at the kit's fanout limit
# Shift runs at 25 MHz and functional mode holds scan_en constant, so the smallest buffer serves the leaves.
# Chains end on a gated configuration register, quiet in function mode, nearest their scan_out pads
set scan_quiet_tail {u_core/u_spi_regs/*}
# Buffer of a chain link that follows a register whose output is a clock
set scan_link_buffer sg13g2_buf_1
set scan_enable_fanout 8
set scan_enable_leaf_buffer sg13g2_buf_1
set scan_enable_trunk_buffer sg13g2_buf_4

# Routing layers
set signal_layer_bottom Metal1
set signal_layer_top Metal5
set route_layer_bottom Metal2
set clock_layer_bottom Metal3
set clock_layer_top Metal5

# Core clock trunk, routed on Metal4 and Metal5 apart from the ways into pins
# A via stack has pads and area patches of the default width on each layer that it passes. A trunk on
# Metal2 or Metal3 changes layer through such stacks away from its pins and breaks its wider rule there.
set clock_trunk_rule clock_trunk
set clock_trunk_route_bottom Metal4

# Placement
set place_density 0.62

# Reset trees, at the kit's fanout limit
set reset_tree_least_loads 64
set reset_tree_fanout 8
set reset_leaf_buffer sg13g2_buf_4
set reset_trunk_buffer sg13g2_buf_8

# Constant SRAM pins that share one tie cell
set tie_fanout 8

# Output clock inverter ahead of the tree
set output_clock_inverter sg13g2_inv_8

# Port registers stand this far inside the core edge in front of their pads (um)
set port_register_gap 2.0

# The output clock divider's own branch from the core clock mux: buffer and spacing (um)
set divider_clock_buffer sg13g2_buf_16
set divider_clock_spacing 300.0

# Cells ahead of the out_clk pad, in order from the clock gate's tree to the pad
set out_clock_delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1 sg13g2_buf_8}

# Clock tree, leaf clusters at the kit's fanout limit
# The leaves may take the smaller cells, sized to their loads: a leaf drives eight clock pins and a
# short wire, and a smaller cell there takes less power each cycle.
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16 sg13g2_buf_2 sg13g2_inv_2}
set clock_leaf_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_inv_2 sg13g2_inv_4}
set clock_cluster_size 8

# Hold margin, for the SRAM inputs above all, and more at the ADC input ports
set hold_margin 0.15
set adc_port_hold_margin 0.8

# Setup margin at global route
# Release 1.2 (run 24) and run 25 read 0.03 to 0.06 ns more setup slack on the routed layout than on the
# global routes, so a small margin is kept against a net that routes longer than estimated.
set route_setup_margin 0.15

# Global routing capacity kept free by layer
set route_layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# Antennas
set antenna_diode sg13g2_antennanp
set antenna_ratio_margin 10

# Detailed routing
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_time_limit 3600

# ECO on the routed layout
# Each corner is timed on the RC corner that sign-off pairs with it, and setup and hold are repaired
# where they fall below these margins.
set eco_setup_margin 0.0
set eco_hold_margin 0.05
set eco_route_time_limit 1800

# Slew limit of the ECO, 10% under the cells' Liberty limit of 2.507 ns
# The nets that the ECO changes are timed on estimates until they are routed, so the limit keeps room.
set eco_max_slew 2.25

# Pins that the ECO holds to other limits than Liberty's
# The output pads drive the board's 10 pF, over their Liberty limit but inside their tables. The platform's
# views of two SRAMs give an output load limit of 6.4e-14 pF, a slip for the 64 fF of the kit's own view.
set eco_board_load_pins {u_pad_out_*/pad u_pad_spi_miso/pad u_pad_irq/pad u_pad_bist_*/pad u_pad_scan_out_*/pad IO_BOND_*/pad}
set eco_sram_output_load_limit 0.064
