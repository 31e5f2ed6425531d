# Synthesis of the chip

set threads $::env(SYNTH_THREADS)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports
puts "synthesis: $::env(SYNTH_TOP) at $threads threads"
set_thread_count $threads

# Read the slow corner views, the cells' library first for its units
read_liberty $::env(LIB_SLOW)
foreach lib [concat $::env(MACRO_LIBS_SLOW) $::env(IO_LIB_SLOW)] {
  read_liberty $lib
}
read_lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(MACRO_LEFS) $::env(IO_LEF)]

# Keep pads out of the logic, scan flops for the scan swap, delay cells for hold repair, and what the kit's platform bars
set_dont_use {sg13g2_IOPad* sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate*}

# Keep registers by name and in their own polarity, so that the netlist pairs with the RTL register by register
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep the units apart for counting, and optimise over their borders
set_keep_hierarchy -all -across

# Read the design and its functional constraints
read_rtl -top $::env(SYNTH_TOP) -include [file dirname [lindex $::env(SYNTH_RTL) 0]] {*}$::env(SYNTH_RTL)
read_sdc $::env(SYNTH_SDC)

# Keep every pad, also the scan inputs that only the scan chains will read
set_dont_touch [get_cells u_pad_*]

# Build, with the inner stages that guide the equivalence proof, and report
synthesize -effort high -stages $reports/stages
report_results
report_checks -path_count 5 > $reports/synth_paths.rpt
report_cell_usage > $reports/synth_cells.rpt
report_design_area > $reports/synth_area.rpt
write_netlist $::env(SYNTH_NETLIST)
puts "synthesis: wrote $::env(SYNTH_NETLIST)"
