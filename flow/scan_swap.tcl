# Scan flop swap

# Find the scan enable behind its pad
set scan_enable_pad [$block findInst u_pad_scan_en]
if {$scan_enable_pad eq "NULL"} {
  error "flow: no pad u_pad_scan_en"
}
set scan_enable [[$scan_enable_pad findITerm p2c] getNet]
if {$scan_enable eq "NULL"} {
  error "flow: the scan enable pad drives no net"
}

# Make a scan twin in place of a flop, with the same name and signal nets
proc swap_for_twin {inst twin} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  return $scan
}

# Swap every flop and tie its scan enable
set db [ord::get_db]
set flops {}
foreach inst [$block getInsts] {
  set at [lsearch -exact $scan_swap [[$inst getMaster] getName]]
  if {$at >= 0 && $at % 2 == 0} {
    lappend flops $inst [$db findMaster [lindex $scan_swap [expr {$at + 1}]]]
  }
}
foreach {inst twin} $flops {
  set scan [swap_for_twin $inst $twin]
  [$scan findITerm SCE] connect $scan_enable
}
global_connect
puts "flow: [expr {[llength $flops] / 2}] flops swapped for scan flops"
