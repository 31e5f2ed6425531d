# Derotator against its mutant, under the first-sample rule

yosys -import
source [file join [file dirname [file normalize [info script]]] miter_sides.tcl]

build_sides derotator_miter derotator_legal {rake_pkg.sv clock_gate.sv derotator.sv} {derotator_legal.sv} {}

# Match every signal but the mutated step gate and the step register it loads
# The step register differs while a first flag waits for its sample, so it is
# compared through step_in_use, which hides it there.
prove_sides derotator_miter derotator_legal {
  \\u_derotator.search_step
  $driver$u_derotator.search_step
  \\u_derotator.step_clk
  \\u_derotator.u_step_gate.enable
  \\u_derotator.u_step_gate.gated_clk
  \\u_derotator.u_step_gate.u_cell_enable
}
