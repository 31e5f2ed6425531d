# Peak search against its mutant, every output but the record bin

yosys -import
source [file join [file dirname [file normalize [info script]]] miter_sides.tcl]

build_sides peak_search_miter peak_search {clock_gate.sv peak_search.sv} {} {--ignore-assertions}

# Match every signal but the mutated record bin and the output that shows it
# peak_search_spacing.sby proves the bin under the bin spacing rule.
prove_sides peak_search_miter peak_search {
  \\record_bin
  \\peak_rec_bin
}
