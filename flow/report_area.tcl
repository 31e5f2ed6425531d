# Standard-cell area by kind and cause

proc fail {message} {
  puts "report_area: FAIL $message"
  exit 1
}

# Read the layout database
foreach name {AREA_ODB AREA_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set odb_file $::env(AREA_ODB)
set report_file $::env(AREA_REPORT)
if {![file readable $odb_file]} {
  fail "cannot read $odb_file"
}
puts "report_area: reading $odb_file"
if {[catch {read_db $odb_file} message]} {
  fail "cannot read $odb_file: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
  fail "$odb_file holds no block"
}

# Write the tables beside the report, and put them in its place only once all are written
file mkdir [file dirname $report_file]
file delete -force $report_file
set out [open $report_file.part w]

# Read the cell areas of the slow Liberty, where it is given
# Liberty and LEF disagree on two cells of the kit (sg13g2_sdfrbpq_2 and sg13g2_a22oi_1), so both are shown.
set liberty_area [dict create]
if {[info exists ::env(LIB_SLOW)] && $::env(LIB_SLOW) ne ""} {
  if {[catch {open $::env(LIB_SLOW)} channel]} {
    fail "cannot read $::env(LIB_SLOW)"
  }
  set cell ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> cell]} {
      continue
    }
    if {$cell ne "" && [regexp {^\s*area\s*:\s*([0-9.eE+-]+)} $line -> value]} {
      dict set liberty_area $cell $value
      set cell ""
    }
  }
  close $channel
  if {[dict size $liberty_area] == 0} {
    fail "no cell area found in $::env(LIB_SLOW)"
  }
  puts "report_area: [dict size $liberty_area] cell areas from [file tail $::env(LIB_SLOW)]"
}

proc liberty_um2 {master} {
  set name [$master getName]
  if {[dict exists $::liberty_area $name]} {
    return [dict get $::liberty_area $name]
  }
  return [um2 $master]
}

proc say {text} {
  puts $::out $text
}

proc um2 {master} {
  expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

# Sort a master into its kind, before the clock nets are known
proc master_kind {master} {
  if {[$master isBlock]} {
    return macro
  }
  if {[$master isPad] || [$master isCover]} {
    return pad
  }
  switch -regexp -- [$master getName] {
    {^sg13g2_sdf} { return scan_flop }
    {^sg13g2_(df|dl[hl])} { return flop }
    {^sg13g2_buf} { return buffer }
    {^sg13g2_inv} { return inverter }
    {^sg13g2_dlygate} { return hold }
    {^sg13g2_tie} { return tie }
    {lgcp} { return clock_gate }
    {^sg13g2_fill} { return fill }
    {^sg13g2_decap} { return decap }
    {^sg13g2_antenna} { return antenna }
    {tap} { return tap }
  }
  return logic
}

proc is_repeater {inst} {
  regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]
}

proc is_register {inst} {
  expr {$::kind_of($inst) in {scan_flop flop}}
}

# Find the output pin that drives a net
proc driver {net} {
  if {[info exists ::driver_of($net)]} {
    return $::driver_of($net)
  }
  set found ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set found $iterm
      break
    }
  }
  set ::driver_of($net) $found
  return $found
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    return ""
  }
  set net [$iterm getNet]
  expr {$net eq "NULL" ? "" : $net}
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc clean {name} {
  string map {\\ ""} $name
}

# Tell a cell that synthesis named from one that the router made or renamed
proc from_synthesis {inst} {
  set leaf [lindex [split [$inst getName] /] end]
  expr {[regexp {^_[0-9]+_$} $leaf] || [string first {$_} $leaf] >= 0}
}

proc pin_name {iterm} {
  [$iterm getMTerm] getName
}

# Classify the instances
puts "report_area: sorting [llength [$block getInsts]] instances"
set cells {}
set macros 0
foreach inst [$block getInsts] {
  set kind [master_kind [$inst getMaster]]
  set kind_of($inst) $kind
  if {$kind eq "macro"} {
    incr macros
  } elseif {$kind ne "pad"} {
    lappend cells $inst
  }
}
if {[llength $cells] == 0} {
  fail "$odb_file holds no standard cells"
}

# Mark the clock nets, back from every clock pin through repeaters, clock gates and clock muxes
set stack {}
foreach inst [$block getInsts] {
  set macro [[$inst getMaster] isBlock]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] eq "CLOCK" || ($macro && [$mterm getName] in {A_CLK A_BIST_CLK})} {
      lappend stack [$iterm getNet]
    }
  }
}
while {[llength $stack] > 0} {
  set net [lindex $stack end]
  set stack [lrange $stack 0 end-1]
  if {[info exists clock_net($net)]} {
    continue
  }
  set clock_net($net) 1
  set iterm [driver $net]
  if {$iterm eq ""} {
    continue
  }
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[is_repeater $inst]} {
    set inputs {A}
  } elseif {[string match *lgcp* $master]} {
    set inputs {CLK}
  } elseif {[string match sg13g2_mux2* $master]} {
    set inputs {A0 A1}
  } else {
    continue
  }
  foreach pin $inputs {
    set input [pin_net $inst $pin]
    if {$input ne ""} {
      lappend stack $input
    }
  }
}
puts "report_area: [array size clock_net] clock nets"

# Split buffers and inverters into clock tree and other
foreach inst $cells {
  if {$kind_of($inst) in {buffer inverter}} {
    foreach net [output_nets $inst] {
      if {[info exists clock_net($net)]} {
        set kind_of($inst) clock_$kind_of($inst)
      }
    }
  }
}

# Find a clock net's source and whether it arrives inverted
# Every register of the kit takes the rising edge of its clock pin, so an odd count of inverters
# back to the source makes a falling-edge register. The muxes are followed on their functional input.
proc clock_source {net} {
  if {[info exists ::source_of($net)]} {
    return $::source_of($net)
  }
  set iterm [driver $net]
  if {$iterm eq ""} {
    set ports [$net getBTerms]
    set result [list [expr {[llength $ports] > 0 ? [[lindex $ports 0] getName] : [clean [$net getName]]}] 0]
  } else {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set through ""
    set invert 0
    switch -glob $master {
      sg13g2_buf* - sg13g2_dlygate* { set through A }
      sg13g2_inv* { set through A; set invert 1 }
      *lgcp* { set through CLK }
      sg13g2_mux2* { set through A0 }
    }
    set input [expr {$through eq "" ? "" : [pin_net $inst $through]}]
    if {$input ne ""} {
      lassign [clock_source $input] root parity
      set result [list $root [expr {$parity ^ $invert}]]
    } elseif {[string match sg13g2_IOPad* $master]} {
      set result [list [regsub {^u_pad_} [$inst getName] {}] 0]
    } else {
      set result [list [clean [$inst getName]] 0]
    }
  }
  set ::source_of($net) $result
  return $result
}

proc clock_label {net} {
  if {$net eq ""} {
    return "unclocked"
  }
  lassign [clock_source $net] root parity
  return "$root [expr {$parity ? "fall" : "rise"}]"
}

proc register_clock {inst} {
  if {[[$inst getMaster] isBlock]} {
    return [clock_label [pin_net $inst A_CLK]]
  }
  clock_label [pin_net $inst CLK]
}

# Find the unit of an instance, by hierarchy or, for a cell that the router added, by its loads
# An added cell has a name without hierarchy and goes to the unit that holds most of the cells
# it drives, through other added cells. One that drives nothing goes with the cells on its input.
proc name_unit {name} {
  set path [split $name /]
  if {[llength $path] == 1} {
    return [expr {[string match _* $name] ? "top" : ""}]
  }
  if {[lindex $path 0] ne "u_core"} {
    return top
  }
  expr {[llength $path] > 2 ? [lindex $path 1] : "rake_core"}
}

proc load_votes {inst} {
  if {[info exists ::votes_of($inst)]} {
    return $::votes_of($inst)
  }
  set ::votes_of($inst) {}
  set votes [dict create]
  set nets [output_nets $inst]
  if {$nets eq ""} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  foreach net $nets {
    if {[llength [$net getBTerms]] > 0} {
      dict incr votes top
    }
    foreach iterm [$net getITerms] {
      set other [$iterm getInst]
      if {$other eq $inst} {
        continue
      }
      set unit [name_unit [$other getName]]
      if {$unit ne ""} {
        dict incr votes $unit
      } elseif {[$iterm isInputSignal]} {
        dict for {child count} [load_votes $other] {
          dict incr votes $child $count
        }
      }
    }
  }
  set ::votes_of($inst) $votes
  return $votes
}

proc unit_of {inst} {
  set unit [name_unit [$inst getName]]
  if {$unit ne ""} {
    return $unit
  }
  set best unassigned
  set most 0
  dict for {unit count} [load_votes $inst] {
    if {$count > $most} {
      set best $unit
      set most $count
    }
  }
  return $best
}

proc added_prefix {name} {
  regexp {^([^0-9]*)} $name -> prefix
  string trimright $prefix _
}

# Total each kind, each unit and each prefix of the added cells
puts "report_area: counting by kind and unit"
set kinds {scan_flop flop logic clock_buffer buffer clock_inverter inverter hold tie clock_gate}
set excluded_kinds {fill decap tap antenna}
foreach kind [concat $kinds $excluded_kinds] {
  set kind_cells($kind) 0
  set kind_area($kind) 0.0
  set kind_liberty($kind) 0.0
}
set units {}
set added_cells [dict create]
set added_count [dict create]
set added_flat [dict create]
set master_cells [dict create]
foreach inst $cells {
  set kind $kind_of($inst)
  set area [um2 [$inst getMaster]]
  incr kind_cells($kind)
  set kind_area($kind) [expr {$kind_area($kind) + $area}]
  set kind_liberty($kind) [expr {$kind_liberty($kind) + [liberty_um2 [$inst getMaster]]}]
  if {$kind in $excluded_kinds} {
    continue
  }
  set unit [unit_of $inst]
  set unit_of_cell($inst) $unit
  if {$unit ni $units} {
    lappend units $unit
  }
  if {![info exists unit_cells($unit,$kind)]} {
    set unit_cells($unit,$kind) 0
    set unit_area($unit,$kind) 0.0
  }
  incr unit_cells($unit,$kind)
  set unit_area($unit,$kind) [expr {$unit_area($unit,$kind) + $area}]
  dict incr master_cells [[$inst getMaster] getName]
  if {![from_synthesis $inst]} {
    set key [list [added_prefix [lindex [split [$inst getName] /] end]] $kind]
    dict set added_cells $key [expr {[dict exists $added_cells $key] ? [dict get $added_cells $key] + $area : $area}]
    dict incr added_count $key
    if {[name_unit [$inst getName]] eq ""} {
      dict incr added_flat $key
    }
  }
}
set units [lsort $units]

# Table a, cells by kind
set total_cells 0
set total_area 0.0
set total_liberty 0.0
foreach kind $kinds {
  incr total_cells $kind_cells($kind)
  set total_area [expr {$total_area + $kind_area($kind)}]
  set total_liberty [expr {$total_liberty + $kind_liberty($kind)}]
}
if {$total_cells == 0 || $kind_cells(scan_flop) + $kind_cells(flop) == 0} {
  fail "the kinds table has no cells or no flops"
}
if {$kind_cells(buffer) + $kind_cells(clock_buffer) == 0} {
  fail "the kinds table has no buffers"
}
set labels {
  scan_flop "scan flops (sg13g2_sdf*)"
  flop "other flops and latches"
  logic "logic"
  clock_buffer "buffers, clock tree"
  buffer "buffers, other"
  clock_inverter "inverters, clock tree"
  inverter "inverters, other"
  hold "hold delay cells (dlygate)"
  tie "tie cells"
  clock_gate "clock gates (lgcp)"
  fill "fill cells"
  decap "decap cells"
  tap "tap cells"
  antenna "antenna diodes"
}
say "Standard-cell area of [file tail $odb_file]"
say "Areas are the LEF outlines of the cells, in um2. Pads, bond pads and the $macros macros are left out."
if {[dict size $liberty_area] > 0} {
  say "The lib_um2 column gives the areas of [file tail $::env(LIB_SLOW)] instead."
} else {
  say "No Liberty was given (LIB_SLOW), so the lib_um2 column repeats the LEF areas."
}
say ""
say "a. Cells by kind"
say ""
say [format "%-30s %8s %12s %7s %12s" kind cells um2 share lib_um2]
foreach kind $kinds {
  say [format "%-30s %8d %12.0f %6.1f%% %12.0f" [dict get $labels $kind] $kind_cells($kind) $kind_area($kind) \
    [expr {100.0 * $kind_area($kind) / $total_area}] $kind_liberty($kind)]
}
say [format "%-30s %8d %12.0f %6.1f%% %12.0f" "standard cells" $total_cells $total_area 100.0 $total_liberty]
say ""
foreach {name parts} {"buffers, all" {clock_buffer buffer} "inverters, all" {clock_inverter inverter}} {
  set count [expr {$kind_cells([lindex $parts 0]) + $kind_cells([lindex $parts 1])}]
  set area [expr {$kind_area([lindex $parts 0]) + $kind_area([lindex $parts 1])}]
  set liberty [expr {$kind_liberty([lindex $parts 0]) + $kind_liberty([lindex $parts 1])}]
  say [format "%-30s %8d %12.0f %6.1f%% %12.0f" $name $count $area [expr {100.0 * $area / $total_area}] $liberty]
}
say ""
say "Left out of the standard cells"
foreach kind $excluded_kinds {
  say [format "%-30s %8d %12.0f" [dict get $labels $kind] $kind_cells($kind) $kind_area($kind)]
}
say [format "%-30s %8d" macros $macros]

# Table b, cells by unit
set short {scan_flop scan flop flop logic logic clock_buffer clkbuf buffer buf clock_inverter clkinv inverter inv \
  hold hold tie tie clock_gate cgate}
foreach {what array format} {cells unit_cells %8d um2 unit_area %8.0f} {
  say ""
  say "b. [expr {$what eq "cells" ? "Cells" : "Area (um2)"}] by unit"
  say "Cells that the router added without hierarchy are counted in the unit of the cells they drive."
  say ""
  set header [format "%-16s" unit]
  foreach kind $kinds {
    append header [format " %8s" [dict get $short $kind]]
  }
  say "$header [format %9s total]"
  set column_totals [dict create]
  foreach unit $units {
    set line [format "%-16s" $unit]
    set row_total 0
    foreach kind $kinds {
      set value [expr {[info exists ${array}($unit,$kind)] ? [set ${array}($unit,$kind)] : 0}]
      append line " [format $format $value]"
      set row_total [expr {$row_total + $value}]
      dict set column_totals $kind [expr {[dict exists $column_totals $kind] ? [dict get $column_totals $kind] + $value : $value}]
    }
    say "$line [format [string map {%8 %9} $format] $row_total]"
  }
  set line [format "%-16s" total]
  set grand 0
  foreach kind $kinds {
    append line " [format $format [dict get $column_totals $kind]]"
    set grand [expr {$grand + [dict get $column_totals $kind]}]
  }
  say "$line [format [string map {%8 %9} $format] $grand]"
  set expected [expr {$what eq "cells" ? $total_cells : $total_area}]
  if {abs($grand - $expected) > 1.0} {
    fail "the unit table totals $grand $what, the kinds table $expected"
  }
}
if {[llength $units] == 0} {
  fail "the unit table is empty"
}

say ""
say "Cells not named by synthesis, by the name's prefix and kind"
say "These are the cells that the floorplan and the router made or renamed, and cells that the RTL"
say "instantiates by name. Flat is the count without hierarchy in its name."
say ""
say [format "%-28s %-16s %8s %8s %10s" prefix kind cells flat um2]
foreach key [lsort [dict keys $added_cells]] {
  lassign $key prefix kind
  set flat [expr {[dict exists $added_flat $key] ? [dict get $added_flat $key] : 0}]
  say [format "%-28s %-16s %8d %8d %10.0f" $prefix $kind [dict get $added_count $key] $flat [dict get $added_cells $key]]
}

say ""
say "Masters by area, the first 40"
say ""
say [format "%-28s %8s %10s" master cells um2]
set master_rows {}
dict for {name count} $master_cells {
  lappend master_rows [list $name $count [expr {$count * [um2 [[ord::get_db] findMaster $name]]}]]
}
foreach row [lrange [lsort -real -decreasing -index 2 $master_rows] 0 39] {
  say [format "%-28s %8d %10.0f" {*}$row]
}

# Table c, flops by unit and register
# A register is its flops' name without the bit index; indices further up the name become [*],
# so the lanes' copies of a register share a line with their count.
puts "report_area: listing registers"
proc register_name {name} {
  set name [string map {\\ ""} $name]
  regsub {\$_[A-Za-z0-9_]*$} $name {} name
  regsub {\[[0-9]+\]$} $name {} name
  regsub -all {\[[0-9]+\]} $name {[*]} name
  return $name
}
proc local_name {inst unit} {
  set name [string map {\\ ""} [$inst getName]]
  foreach prefix [list u_core/$unit/ u_core/] {
    if {[string match $prefix* $name]} {
      return [string range $name [string length $prefix] end]
    }
  }
  return $name
}
set register_bits [dict create]
set register_copies [dict create]
set register_area [dict create]
set register_clock [dict create]
foreach inst $cells {
  if {![is_register $inst]} {
    continue
  }
  set unit $unit_of_cell($inst)
  set local [local_name $inst $unit]
  set register [register_name $local]
  set key [list $unit $register]
  dict incr register_bits $key
  regsub {\[[0-9]+\]$} [regsub {\$_[A-Za-z0-9_]*$} $local {}] {} copy
  dict set register_copies $key $copy 1
  set area [expr {[dict exists $register_area $key] ? [dict get $register_area $key] : 0.0}]
  dict set register_area $key [expr {$area + [um2 [$inst getMaster]]}]
  if {![dict exists $register_clock $key]} {
    dict set register_clock $key [register_clock $inst]
  }
}
if {[dict size $register_bits] == 0} {
  fail "the register table is empty"
}
say ""
say "c. Flops by unit and register"
say "Bits are all flops of the register, copies the instances of it that indices above the bit make."
say ""
say [format "%-16s %7s %10s %9s" unit flops um2 registers]
foreach unit $units {
  set flops 0
  set area 0.0
  set count 0
  dict for {key bits} $register_bits {
    if {[lindex $key 0] eq $unit} {
      incr flops $bits
      set area [expr {$area + [dict get $register_area $key]}]
      incr count
    }
  }
  if {$count > 0} {
    say [format "%-16s %7d %10.0f %9d" $unit $flops $area $count]
  }
}
foreach unit $units {
  set rows {}
  dict for {key bits} $register_bits {
    if {[lindex $key 0] eq $unit} {
      lappend rows [list [lindex $key 1] $bits [dict size [dict get $register_copies $key]] [dict get $register_clock $key]]
    }
  }
  if {$rows eq ""} {
    continue
  }
  say ""
  say "$unit"
  say [format "  %-52s %6s %6s %6s  %s" register bits copies width clock]
  foreach row [lsort -integer -decreasing -index 1 [lsort -index 0 $rows]] {
    lassign $row register bits copies clock
    say [format "  %-52s %6d %6d %6s  %s" $register $bits $copies [expr {$bits % $copies ? "-" : $bits / $copies}] $clock]
  }
}

# Trace a net back through repeaters to the net of its first driver that is no repeater
proc tree_root {net} {
  set path {}
  while {1} {
    if {[info exists ::root_of($net)]} {
      set net $::root_of($net)
      break
    }
    lappend path $net
    set iterm [driver $net]
    if {$iterm eq "" || ![is_repeater [$iterm getInst]]} {
      break
    }
    set input [pin_net [$iterm getInst] A]
    if {$input eq "" || $input in $path} {
      break
    }
    set net $input
  }
  foreach step $path {
    set ::root_of($step) $net
  }
  return $net
}

# Collect the loads of a net through repeaters, with the repeaters passed
proc tree_loads {net} {
  set loads {}
  set repeaters {}
  set ports 0
  set nets [list $net]
  set seen [dict create $net 1]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    incr ports [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        lappend repeaters $inst
        foreach next [output_nets $inst] {
          if {![dict exists $seen $next]} {
            dict set seen $next 1
            lappend nets $next
          }
        }
      } else {
        lappend loads $iterm
      }
    }
  }
  list $loads $repeaters $ports
}

proc driver_label {net} {
  set iterm [driver $net]
  if {$iterm eq ""} {
    set ports [$net getBTerms]
    return [expr {[llength $ports] > 0 ? "port [[lindex $ports 0] getName]" : "undriven"}]
  }
  set inst [$iterm getInst]
  return "[string map {\\ ""} [$inst getName]]/[pin_name $iterm] ([[$inst getMaster] getName])"
}

# Table d, buffer trees by the net they repeat
puts "report_area: tracing buffer trees"
set roots [dict create]
foreach inst $cells {
  if {$kind_of($inst) in {buffer clock_buffer inverter clock_inverter}} {
    set input [pin_net $inst A]
    if {$input ne ""} {
      dict set roots [tree_root $input] 1
    }
  }
}
if {[dict size $roots] == 0} {
  fail "no buffer tree found"
}
set tree_rows {}
foreach net [dict keys $roots] {
  lassign [tree_loads $net] loads repeaters ports
  set buffers 0
  set inverters 0
  set synthesized 0
  set area 0.0
  foreach inst $repeaters {
    switch -glob $kind_of($inst) {
      *buffer { incr buffers }
      *inverter {
        incr inverters
        incr synthesized [from_synthesis $inst]
      }
      default { continue }
    }
    set area [expr {$area + [um2 [$inst getMaster]]}]
  }
  set pins [dict create]
  foreach iterm $loads {
    dict incr pins [pin_name $iterm]
  }
  set iterm [driver $net]
  set source [expr {$iterm eq "" ? "" : [string map {\\ ""} [[$iterm getInst] getName]]}]
  set fanout [expr {[llength $loads] + $ports}]
  set half [expr {$fanout / 2.0}]
  if {[info exists clock_net($net)] || ([dict exists $pins CLK] && [dict get $pins CLK] > $half)} {
    set class clock
  } elseif {[string match *scan_en* [$net getName]] || [string match u_pad_scan_en* $source] \
      || ([dict exists $pins SCE] && [dict get $pins SCE] > $half)} {
    set class "scan enable"
  } elseif {$iterm ne "" && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
    set class constant
  } elseif {[dict exists $pins RESET_B] && [dict get $pins RESET_B] > $half} {
    set class reset
  } elseif {[regexp {sample} $source]} {
    set class "history samples"
  } elseif {[regexp {chip} $source]} {
    set class "code chips"
  } else {
    set class other
  }
  lappend tree_rows [list $net $class $fanout $buffers $inverters $area $synthesized]
}
say ""
say "d. Buffers and inverters by the net they repeat"
say "A tree's root is the net of its first driver that is no buffer, inverter or delay cell. Classes:"
say "clock (a clock net), scan enable, constant (a tie cell), reset (most loads RESET_B), history samples"
say "and code chips (by the driver's name), other. Inverters that synthesis named are logic more often"
say "than repeaters, and are counted apart in the synth_inv column. The area is that of the buffers and"
say "inverters together."
say ""
say [format "%-16s %7s %8s %8s %9s %9s %10s" class trees loads buffers inverters synth_inv um2]
foreach class {clock "scan enable" reset constant "history samples" "code chips" other} {
  set rows [lsearch -all -inline -index 1 $tree_rows $class]
  set sums {0 0 0 0 0 0.0}
  foreach row $rows {
    lassign $row net class fanout buffers inverters area synthesized
    set sums [list [expr {[lindex $sums 0] + 1}] [expr {[lindex $sums 1] + $fanout}] [expr {[lindex $sums 2] + $buffers}] \
      [expr {[lindex $sums 3] + $inverters}] [expr {[lindex $sums 4] + $synthesized}] [expr {[lindex $sums 5] + $area}]]
  }
  say [format "%-16s %7d %8d %8d %9d %9d %10.0f" $class {*}$sums]
}
say ""
say "Top 30 roots by buffers"
say ""
say [format "%-16s %7s %8s %9s %8s  %s" class loads buffers inverters um2 "root net, driver"]
foreach row [lrange [lsort -integer -decreasing -index 3 $tree_rows] 0 29] {
  lassign $row net class fanout buffers inverters area
  say [format "%-16s %7d %8d %9d %8.0f  %s, %s" $class $fanout $buffers $inverters $area \
    [string map {\\ ""} [$net getName]] [driver_label $net]]
}

# Describe a load pin by what it is
proc load_class {iterm} {
  set inst [$iterm getInst]
  set pin [pin_name $iterm]
  switch $::kind_of($inst) {
    macro { return "SRAM [regsub {\[[0-9]+\]$} $pin {}]" }
    pad { return port }
    scan_flop - flop { return "flop $pin" }
    clock_gate { return "clock gate $pin" }
  }
  return "logic"
}

# Find the register clocks in a bounded cone, back to launch or on to capture
# The walk stops after 300 cells, and then marks its answer as partial.
proc cone_clocks {start direction} {
  set clocks [dict create]
  set insts [list $start]
  set seen [dict create $start 1]
  set walked 0
  while {[llength $insts] > 0 && $walked < 300} {
    set insts [lassign $insts inst]
    incr walked
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      if {($direction eq "back") != [$iterm isInputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$direction eq "back"} {
        set others [driver $net]
        if {$others eq "" && [llength [$net getBTerms]] > 0} {
          dict set clocks port 1
        }
      } else {
        set others {}
        foreach other [$net getITerms] {
          if {[$other isInputSignal]} {
            lappend others $other
          }
        }
        if {[llength [$net getBTerms]] > 0} {
          dict set clocks port 1
        }
      }
      foreach other $others {
        set next [$other getInst]
        set kind $::kind_of($next)
        if {$kind in {scan_flop flop macro}} {
          dict set clocks [register_clock $next] 1
        } elseif {$kind eq "pad"} {
          dict set clocks port 1
        } elseif {$kind eq "tie"} {
          dict set clocks constant 1
        } elseif {![dict exists $seen $next]} {
          dict set seen $next 1
          lappend insts $next
        }
      }
    }
  }
  set result [join [lsort [dict keys $clocks]] +]
  if {[llength $insts] > 0} {
    append result " (partial)"
  }
  expr {$result eq "" ? "none" : $result}
}

# Tell the clock that launches into a net's first driver that is no repeater
proc launch_clock {net} {
  set iterm [driver $net]
  if {$iterm eq ""} {
    return [expr {[llength [$net getBTerms]] > 0 ? "port" : "undriven"}]
  }
  set inst [$iterm getInst]
  switch $::kind_of($inst) {
    scan_flop - flop - macro { return [register_clock $inst] }
    pad { return port }
    tie { return constant }
  }
  cone_clocks $inst back
}

proc capture_clock {iterm} {
  set inst [$iterm getInst]
  switch $::kind_of($inst) {
    scan_flop - flop - macro { return [register_clock $inst] }
    pad { return port }
  }
  cone_clocks $inst forward
}

# Table e, hold delay cells by path
puts "report_area: following the hold delay cells"
set hold_rows {}
foreach inst $cells {
  if {$kind_of($inst) ne "hold"} {
    continue
  }
  set input [pin_net $inst A]
  set root [expr {$input eq "" ? "" : [tree_root $input]}]
  set loads {}
  foreach net [output_nets $inst] {
    lassign [tree_loads $net] found repeaters ports
    set loads [concat $loads $found]
    for {set port 0} {$port < $ports} {incr port} {
      lappend loads port
    }
  }
  set pins [dict create]
  set captures [dict create]
  set unit ""
  set names {}
  foreach load $loads {
    if {$load eq "port"} {
      dict set pins port 1
      dict set captures port 1
      lappend names port
      continue
    }
    lappend names [clean [[$load getInst] getName]]/[pin_name $load]
    dict set pins [load_class $load] 1
    dict set captures [capture_clock $load] 1
    if {$unit eq ""} {
      set unit [unit_of [$load getInst]]
    }
  }
  set pins [lsort [dict keys $pins]]
  set tags {}
  foreach {pattern tag} {"SRAM *" sram "flop SCD" scan "flop D" functional} {
    if {[lsearch -glob $pins $pattern] >= 0} {
      lappend tags $tag
    }
  }
  if {$pins eq ""} {
    set path "no load"
  } elseif {$tags eq ""} {
    set path other
  } else {
    set path [join $tags +]
  }
  set launch [expr {$root eq "" ? "undriven" : [launch_clock $root]}]
  set capture [join [lsort [dict keys $captures]] +]
  lappend hold_rows [list $inst $path [join $pins +] $launch $capture [expr {$unit eq "" ? $unit_of_cell($inst) : $unit}] \
    $root $names]
}
say ""
say "e. Hold delay cells by path"
say "Each cell is followed back through repeaters to its driver and on to its loads. The launch and"
say "capture clocks are the clock source and edge of the registers at the two ends, found through"
say "logic where a driver or load is no register. The path names the loads: sram (a macro pin), scan (a"
say "flop's SCD pin), functional (a flop's D pin), other (logic, ports, other pins) or a mix of them."
say ""
if {[llength $hold_rows] == 0} {
  say "no hold delay cells"
} else {
  set classes [dict create]
  foreach row $hold_rows {
    lassign $row inst path pins launch capture unit root
    dict incr classes [list $path $pins $launch $capture]
  }
  if {[dict size $classes] == 0} {
    fail "[llength $hold_rows] hold delay cells and no path class"
  }
  say [format "%6s  %-16s %-36s %-22s %s" cells path loads launch capture]
  foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $classes] {
    lassign $key path pins launch capture
    say [format "%6d  %-16s %-36s %-22s %s" $count $path $pins $launch $capture]
  }
  say ""
  say "Hold delay cells by unit of their loads and path"
  say ""
  set paths [lsort -unique [lmap row $hold_rows {lindex $row 1}]]
  set header [format "%-16s" unit]
  foreach path $paths {
    append header [format " %*s" [expr {max(10, [string length $path])}] $path]
  }
  say "$header [format %8s total]"
  foreach unit $units {
    set line [format "%-16s" $unit]
    set total 0
    foreach path $paths {
      set count 0
      foreach row $hold_rows {
        if {[lindex $row 1] eq $path && [lindex $row 5] eq $unit} {
          incr count
        }
      }
      append line [format " %*d" [expr {max(10, [string length $path])}] $count]
      incr total $count
    }
    if {$total > 0} {
      say "$line [format %8d $total]"
    }
  }
  say ""
  say "Top 30 drivers by hold delay cells"
  say ""
  set by_root [dict create]
  foreach row $hold_rows {
    dict incr by_root [lindex $row 6]
  }
  say [format "%6s  %s" cells "driver"]
  foreach {net count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $by_root] 0 59] {
    say [format "%6d  %s" $count [expr {$net eq "" ? "undriven" : [driver_label $net]}]]
  }
}

# List every hold delay cell
if {[llength $hold_rows] > 0} {
  say ""
  say "Every hold delay cell, with its driver, its launch and capture clocks and its loads (the first three)"
  say ""
  foreach row [lsort -index 6 $hold_rows] {
    lassign $row inst path pins launch capture unit root names
    set shown [join [lrange $names 0 2] " "]
    if {[llength $names] > 3} {
      append shown " and [expr {[llength $names] - 3}] more"
    }
    say "[clean [$inst getName]] ([[$inst getMaster] getName]) $path, $launch -> $capture"
    say "    from [expr {$root eq "" ? "undriven" : [driver_label $root]}]"
    say "    to $shown"
  }
}

# Table f, tie cells by what they drive
puts "report_area: following the tie cells"
set tie_rows {}
set tie_pins [dict create]
set tied_resets [dict create]
foreach inst $cells {
  if {$kind_of($inst) ne "tie"} {
    continue
  }
  set classes [dict create]
  foreach net [output_nets $inst] {
    lassign [tree_loads $net] loads repeaters ports
    if {$ports > 0} {
      dict incr classes port $ports
    }
    foreach iterm $loads {
      set class [load_class $iterm]
      if {$class eq "flop RESET_B"} {
        set class "flop RESET_B (no reset)"
        set load [$iterm getInst]
        dict incr tied_resets [list $unit_of_cell($load) [register_name [local_name $load $unit_of_cell($load)]]]
      }
      dict incr classes $class
      dict incr tie_pins $class
    }
  }
  set label [join [lsort [dict keys $classes]] +]
  lappend tie_rows [list [[$inst getMaster] getName] [expr {$label eq "" ? "nothing" : $label}] $unit_of_cell($inst)]
}
say ""
say "f. Tie cells by what they drive"
say "Loads are followed through buffers. A flop of the kit without reset takes its RESET_B from a tie."
say ""
if {[llength $tie_rows] == 0} {
  say "no tie cells"
} else {
  set by_class [dict create]
  foreach row $tie_rows {
    dict incr by_class [lrange $row 0 1]
  }
  if {[dict size $by_class] == 0} {
    fail "[llength $tie_rows] tie cells and no class"
  }
  say [format "%6s  %-14s %s" ties cell loads]
  foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $by_class] {
    say [format "%6d  %-14s %s" $count {*}$key]
  }
  say ""
  say [format "%6s  %s" pins "load pins of the ties"]
  foreach {class count} [lsort -stride 2 -index 1 -integer -decreasing $tie_pins] {
    say [format "%6d  %s" $count $class]
  }
  say ""
  say "Tie cells by unit"
  set by_unit [dict create]
  foreach row $tie_rows {
    dict incr by_unit [lindex $row 2]
  }
  foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $by_unit] {
    say [format "%6d  %s" $count $unit]
  }
  if {[dict size $tied_resets] > 0} {
    say ""
    say "Registers whose RESET_B is tied"
    foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $tied_resets] {
      say [format "%6d  %-16s %s" $count {*}$key]
    }
  }
}

close $out
file rename -force $report_file.part $report_file
puts [format "report_area: %d standard cells, %.0f um2 (fill, decap and antenna diodes aside)" $total_cells $total_area]
puts "report_area: wrote $report_file"
