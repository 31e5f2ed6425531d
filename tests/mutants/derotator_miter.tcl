# Derotator against its mutant, under the first-sample rule

yosys -import
set here [file dirname [file normalize [info script]]]
set work [pwd]

# Build each side on one clock
foreach side {gold gate} variable {GOLD_RTL GATE_RTL} {
  set rtl $::env($variable)
  yosys log "derotator_miter: $side from $rtl"
  design -reset
  read_verilog -lib $here/sg13g2_slgcp_1.v
  read_slang $rtl/rake_pkg.sv $rtl/clock_gate.sv $rtl/derotator.sv $here/derotator_legal.sv --top derotator_legal
  hierarchy -top derotator_legal
  yosys proc
  flatten
  memory_map
  opt_clean
  write_json $work/$side.gated.json
  yosys log [exec python3 $here/gates_to_enables.py $work/$side.gated.json $work/$side.json]
}

# Match every signal but the mutated step gate and the step register it loads
# The step register differs while a first flag waits for its sample, so it is
# compared through step_in_use, which hides it there.
set blacklist [open $work/blacklist.txt w]
foreach name {
  \\u_derotator.search_step
  $driver$u_derotator.search_step
  \\u_derotator.step_clk
  \\u_derotator.u_step_gate.enable
  \\u_derotator.u_step_gate.gated_clk
  \\u_derotator.u_step_gate.u_cell_enable
} {
  puts $blacklist $name
}
close $blacklist

# Prove by induction from equal registers
# Reset clears every register of both sides, so every matched signal agrees
# after it, and the induction carries that to every later cycle.
design -reset
read_json $work/gold.json
yosys rename derotator_legal gold
read_json $work/gate.json
yosys rename derotator_legal gate
async2sync
equiv_make -blacklist $work/blacklist.txt gold gate equiv
hierarchy -top equiv
opt_clean
equiv_simple -seq 4
equiv_struct
equiv_simple -seq 4
equiv_induct -seq 4
equiv_status -assert
yosys log "derotator_miter: PASS"
