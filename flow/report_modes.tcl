# Timing of every mode at a saved stage

source flow/common.tcl

set stage $::env(FLOW_STAGE)
open_stage $stage

read_bist_mode

# Take the wires of the stage
if {$stage in {route final}} {
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
  unwire_port_nets
} elseif {$stage in {grt}} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# Report each mode and corner
set report $build_dir/reports/$stage.modes.rpt
report_checks -path_delay max -scenes {func_slow shift_slow bist_slow} -group_path_count 3 -format end > $report
report_checks -path_delay min -scenes {func_fast shift_fast bist_fast func_slow} -group_path_count 3 -format end >> $report
foreach scene {func_slow func_fast shift_slow shift_fast bist_slow bist_fast} {
  puts [format "flow: %s %s setup WNS %.3f ns TNS %.2f ns, hold WNS %.3f ns TNS %.2f ns" $stage $scene \
    [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
    [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}
