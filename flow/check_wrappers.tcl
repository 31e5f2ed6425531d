# SRAM wrapper input registers

set expected_macros 12
set clock_pins {A_CLK A_BIST_CLK}
set constant_pins {A_DLY A_BM A_BIST_BM}

proc fail {message} {
  puts "WRAPPERS FAIL $message"
  exit 1
}

# Read the layout database
if {![info exists ::env(WRAPPERS_ODB)] || $::env(WRAPPERS_ODB) eq ""} {
  fail "WRAPPERS_ODB is not set"
}
set odb_file $::env(WRAPPERS_ODB)
if {![file readable $odb_file]} {
  fail "cannot read $odb_file"
}
puts "check_wrappers: reading $odb_file"
if {[catch {read_db $odb_file} message]} {
  fail "cannot read $odb_file: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
  fail "$odb_file holds no block"
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clean {name} {
  string map {\\ ""} $name
}

# Follow a macro input back through buffers, delay cells and inverters to its source
# The router repairs long nets with inverter pairs as well as buffers. An even count of inverters
# passes the source's value unchanged, so such a path counts as buffered, and an odd count as logic.
# Returns the kind of source, the source instance's name, the repeaters and the inverters passed.
proc pin_source {iterm} {
  set net [$iterm getNet]
  set passed 0
  set inverters 0
  while {1} {
    if {$net eq "NULL"} {
      return [list open "" $passed $inverters]
    }
    set source [driver $net]
    if {$source eq ""} {
      return [list [expr {[llength [$net getBTerms]] > 0 ? "port" : "undriven"}] [clean [$net getName]] $passed $inverters]
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
      break
    }
    incr passed
    if {[string match sg13g2_inv* $master]} {
      incr inverters
    }
    if {$passed > 50} {
      return [list loop [clean [$inst getName]] $passed $inverters]
    }
    set net [[$inst findITerm A] getNet]
  }
  set name [clean [$inst getName]]
  if {$inverters % 2} {
    return [list "$inverters inverters, an odd count, after" $name $passed $inverters]
  }
  switch -regexp -- $master {
    {^sg13g2_s?df} { return [list flop $name $passed $inverters] }
    {^sg13g2_tie} { return [list constant $name $passed $inverters] }
    {^sg13g2_IOPad} { return [list port $name $passed $inverters] }
  }
  return [list "logic $master" $name $passed $inverters]
}

# Check every input pin of every macro
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match RM_IHPSG13_1P_* [[$inst getMaster] getName]]} {
    lappend macros $inst
  }
}
if {[llength $macros] != $expected_macros} {
  fail "found [llength $macros] SRAM macros, expected $expected_macros"
}

set faults {}
set checked 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
  set macro [clean [$inst getName]]
  set wrapper [join [lrange [split $macro /] 0 end-1] /]
  set from_flops 0
  set constants {}
  set constant_count 0
  set through_pairs 0
  set registers {}
  set macro_faults 0
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set pin [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT" || $pin in $::clock_pins} {
      continue
    }
    set bus [regsub {\[[0-9]+\]$} $pin {}]
    lassign [pin_source $iterm] kind source passed inverters
    incr checked
    if {$kind eq "flop" && [string match $wrapper/* $source]} {
      incr from_flops
      if {$inverters > 0} {
        incr through_pairs
      }
      set register [regsub {\[[0-9]+\]$} [regsub {\$_[A-Za-z0-9_]*$} [string range $source [string length $wrapper/] end] {}] {}]
      if {$register ni $registers} {
        lappend registers $register
      }
    } elseif {$kind eq "constant" && $bus in $::constant_pins} {
      incr constant_count
      if {$bus ni $constants} {
        lappend constants $bus
      }
    } else {
      set reason [expr {$kind eq "flop" ? "flop outside $wrapper" : $kind}]
      lappend faults "$macro/$pin from $reason $source"
      incr macro_faults
      if {$macro_faults <= 5} {
        puts "check_wrappers: fault $macro/$pin is driven from $reason $source ($passed repeaters between)"
      }
    }
  }
  puts [format "check_wrappers: %s (%s): %d pins, %d from wrapper flops (%d through inverter pairs; %s), %d constant (%s), %d faults" \
    $macro [[$inst getMaster] getName] [expr {$from_flops + $constant_count + $macro_faults}] $from_flops $through_pairs \
    [join [lsort $registers] " "] $constant_count [join [lsort $constants] " "] $macro_faults]
}

if {$checked == 0} {
  fail "no macro input pin was checked"
}
if {[llength $faults] > 0} {
  fail "[llength $faults] of $checked pins, first [lindex $faults 0]"
}
puts "WRAPPERS PASS $checked pins"
