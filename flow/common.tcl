# Shared stage steps

source flow/settings.tcl

set build_dir $::env(FLOW_BUILD)
file mkdir $build_dir
file mkdir $build_dir/reports

# Call a stage hook of the installed router, if it has one
proc stage_hook {name} {
  if {![info exists ::env(ROUTER_HOOKS)] || $::env(ROUTER_HOOKS) eq ""} {
    return
  }
  if {[info commands hook_$name] eq ""} {
    source $::env(ROUTER_HOOKS)
  }
  if {[info commands hook_$name] ne ""} {
    hook_$name
  }
}

# Read the physical views
proc read_views {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  read_lef $::env(IO_LEF)
  read_lef $::env(BOND_LEF)
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
}

# Read the timing views of the slow and the fast corner
proc read_corners {} {
  set ::slow_libs [concat $::env(LIB_SLOW) $::env(MACRO_LIBS_SLOW) $::env(IO_LIB_SLOW)]
  set ::fast_libs [concat $::env(LIB_FAST) $::env(MACRO_LIBS_FAST) $::env(IO_LIB_FAST)]
  foreach lib [concat $::slow_libs $::fast_libs] {
    read_liberty $lib
  }
}

# Time the functional and the shift mode at both corners
# The bist mode times a subset of the functional paths, so the flow leaves it to sign-off.
proc read_constraints {} {
  read_sdc -mode func $::env(FLOW_SDC)
  read_sdc -mode shift $::env(FLOW_SHIFT_SDC)
  define_scene func_slow -mode func -liberty $::slow_libs
  define_scene func_fast -mode func -liberty $::fast_libs
  define_scene shift_slow -mode shift -liberty $::slow_libs
  define_scene shift_fast -mode shift -liberty $::fast_libs
  set_mode func
  source $::env(RC_SETUP)
}

# Add the memory BIST mode at both corners
proc read_bist_mode {} {
  read_sdc -mode bist constraints/bist.sdc
  define_scene bist_slow -mode bist -liberty $::slow_libs
  define_scene bist_fast -mode bist -liberty $::fast_libs
  source $::env(RC_SETUP)
}

# Time the port nets with no wire
# The router's extraction counts the bond pad's and the pad cell's abutting pin shapes as wire on each
# port net, which slows every port path by a nanosecond or more. Sign-off's extraction sees no wire there,
# so these nets are read again from a file that joins their pins by 0.01 ohm and nothing else.
proc unwire_port_nets {} {
  set spef $::build_dir/reports/port_nets.spef
  set out [open $spef w]
  puts $out "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"$::design_top\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\"\n*VERSION \"\"\n*DESIGN_FLOW \"\""
  puts $out "*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]\n*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]:[[$iterm getMTerm] getName]"
    }
    puts $out "*D_NET $name 0\n*CONN\n*P $name B"
    foreach pin $pins {
      puts $out "*I $pin B"
    }
    puts $out "*RES"
    set index 0
    foreach pin $pins {
      puts $out "[incr index] $name $pin 0.01"
    }
    puts $out "*END\n"
    incr count
  }
  close $out
  read_spef $spef
  puts "flow: $count port nets timed with no wire"
}

# Time each scene on the parasitics of the RC corner that sign-off pairs with its corner
# The SPEF files are the max and min RC corners of the layout, extracted as sign-off extracts them.
proc read_rc_corners {spef_dir scenes} {
  foreach scene $scenes {
    switch -glob $scene {
      *_slow { read_spef -corner $scene $spef_dir/max.spef }
      *_fast { read_spef -corner $scene $spef_dir/min.spef }
      default { error "flow: scene $scene has no RC corner" }
    }
  }
  puts "flow: [llength $scenes] scenes timed on the max and min RC corners of $spef_dir"
}

# Open the database of an earlier stage, with propagated clocks once the tree is built
proc open_stage {name} {
  read_views
  read_corners
  read_db $::build_dir/$name.odb
  if {$name ni {floorplan place}} {
    set ::clock_tree_built 1
  }
  read_constraints
}

# Save a stage as database and DEF
proc save_stage {name} {
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
  puts "flow: wrote $::build_dir/$name.odb and $name.def"
}

# Report setup and hold in each scene
proc report_stage_timing {name} {
  set report $::build_dir/reports/$name.timing.rpt
  report_checks -path_delay max -scenes func_slow -group_path_count 5 > $report
  report_checks -path_delay min -scenes {func_fast shift_fast} -group_path_count 5 >> $report
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    puts [format "flow: %s %s setup WNS %.3f ns TNS %.2f ns, hold WNS %.3f ns TNS %.2f ns" $name $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
}

# Keep the core clock trunk to its routing layers
proc keep_clock_trunk_layers {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq $::clock_trunk_rule} {
      lappend nets [$net getName]
    }
  }
  if {$nets eq ""} {
    error "flow: no net carries the rule $::clock_trunk_rule"
  }
  set_net_routing -layers $::clock_trunk_route_bottom-$::clock_layer_top $nets
  puts "flow: [llength $nets] core clock trunk nets routed on $::clock_trunk_route_bottom to $::clock_layer_top"
}

# Find the output clock's cells from the out_clk pad: the clock gate that drives the pad (through
# the tree's buffers and inverters once it is built), the test clock mux ahead of the gate, and the
# divider registers on the mux's functional input, with the other bits of the divider's counter
proc output_clock_cells {} {
  set block [ord::get_db_block]
  set net [[[$block findInst u_pad_out_clk] findITerm c2p] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "flow: the out_clk pad has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp* $master]} {
      break
    }
    if {![regexp {^sg13g2_(buf|inv)_} $master]} {
      error "flow: the out_clk pad is driven through $master, not a clock gate"
    }
    set net [[$inst findITerm A] getNet]
  }
  set gate $inst
  set test_mux [[[$gate findITerm CLK] getNet] getFirstOutput]
  if {$test_mux eq "NULL" || ![string match sg13g2_mux2* [[[$test_mux getInst] getMaster] getName]]} {
    error "flow: the output clock gate is not fed by the test clock mux"
  }
  set test_mux [$test_mux getInst]
  set divided [[[$test_mux findITerm A0] getNet] getFirstOutput]
  if {$divided eq "NULL" || ![regexp {^sg13g2_s?df} [[[$divided getInst] getMaster] getName]]} {
    error "flow: the output clock's test mux takes no divider register on A0"
  }
  set divider [list [$divided getInst]]
  set base [regsub {\\\[[0-9]+\\\].*$} [[$divided getInst] getName] {}]
  foreach inst [$block getInsts] {
    if {$inst ne [$divided getInst] && [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]
        && [regsub {\\\[[0-9]+\\\].*$} [$inst getName] {}] eq $base} {
      lappend divider $inst
    }
  }
  return [list $divider $test_mux $gate]
}
