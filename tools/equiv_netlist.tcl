# Netlist of the placed design for the equivalence check

read_db $::env(EQUIV_ODB)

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
puts "equivalence: wrote $::env(EQUIV_NETLIST) without [llength $empty_masters] empty cell kinds"
