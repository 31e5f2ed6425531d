# Netlist of the placed design for the equivalence check

read_db $::env(EQUIV_ODB)
set block [ord::get_db_block]

# Drop the scan outputs, which the reference lacks
# The RTL ties the scan outputs to zero and the chains drive them only in shift mode, so they have no functional twin.
set removed 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
    incr removed
  }
}
if {$removed != 4} {
  error "equivalence: $removed scan outputs found, 4 expected"
}

# Leave out cells without logic: pad ring corners and fillers, and bond pads
set empty_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[string match sg13g2_Corner $name] || [string match sg13g2_Filler* $name] || [string match bondpad_* $name]} {
      lappend empty_masters $name
    }
  }
}

write_verilog -remove_cells $empty_masters $::env(EQUIV_NETLIST)
puts "equivalence: wrote $::env(EQUIV_NETLIST) without the scan outputs and [llength $empty_masters] empty cell kinds"
