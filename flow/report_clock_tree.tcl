# Clock tree latency and skew report

source flow/common.tcl

set stage $::env(FLOW_STAGE)
set mode $::env(CLOCK_REPORT_MODE)
set corner $::env(CLOCK_REPORT_CORNER)
set report_file $build_dir/reports/clock_tree_${stage}_${mode}_${corner}.rpt
if {[info exists ::env(CLOCK_REPORT_SPEF)]} {
  set report_file [file rootname $report_file]_spef.rpt
}
set pair_count 40

# Read one corner and one mode, as sign-off times them
read_views
set libs [expr {$corner eq "slow" ? [concat $::env(LIB_SLOW) $::env(MACRO_LIBS_SLOW) $::env(IO_LIB_SLOW)] \
  : [concat $::env(LIB_FAST) $::env(MACRO_LIBS_FAST) $::env(IO_LIB_FAST)]}]
foreach lib $libs {
  read_liberty $lib
}
read_db $build_dir/$stage.odb
set ::clock_tree_built 1
read_sdc [expr {$mode eq "func" ? $::env(FLOW_SDC) : $::env(FLOW_SHIFT_SDC)}]
source $::env(RC_SETUP)
if {[info exists ::env(CLOCK_REPORT_SPEF)]} {
  read_spef $::env(CLOCK_REPORT_SPEF)
} elseif {$stage eq "final"} {
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
} elseif {$stage eq "grt"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]
set out [open $report_file w]

proc say {text} {
  puts $::out $text
  puts "clock report: $text"
}

proc ns {value} {
  format %.3f $value
}

# Latency of a pin's rising edge, with its clock
# Every register of the kit triggers on the rising edge of its clock pin. Where a falling-edge register
# has its own inverter, or a pin lies behind an odd count of inverters, the rising pin edge comes from
# the clock's falling edge half a period later, which is taken off.
proc pin_latency {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq ""} {
    return ""
  }
  set clocks [get_property $pin clocks]
  set clock [expr {$clocks eq "" ? "" : [get_full_name [lindex $clocks 0]]}]
  set inverted 0
  if {$clock ne ""} {
    set half [expr {[get_property [lindex $clocks 0] period] / 2.0}]
    if {$arrival > $half} {
      set arrival [expr {$arrival - $half}]
      set inverted 1
    }
  }
  return [list $clock $arrival $inverted]
}

proc rise_arrival {iterm} {
  set found [pin_latency [sta::db_to_sta_pin $iterm]]
  expr {$found eq "" ? 0.0 : [lindex $found 1]}
}

# Split a sink's latency along its clock path, back from the pin to the port
# Each cell's share runs from the latency at its clock input to that at its output, and wire counts
# with the cell that it feeds.
proc latency_split {iterm} {
  set split [dict create pad 0.0 mux 0.0 gate 0.0 tree 0.0 divider 0.0]
  set gates 0
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      break
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set input ""
    switch -glob $master {
      sg13g2_IOPadIn* {
        dict set split pad [rise_arrival $driver]
        break
      }
      sg13g2_mux2* {
        set select [sta::db_to_sta_pin [$inst findITerm S]]
        set input [$inst findITerm [expr {[sta::pin_sim_logic_value $select] eq "1" ? "A1" : "A0"}]]
        set kind mux
      }
      sg13g2_slgcp* - sg13g2_lgcp* {
        set input [$inst findITerm CLK]
        set kind gate
        incr gates
      }
      sg13g2_buf* - sg13g2_inv* - sg13g2_dly* {
        set input [$inst findITerm A]
        set kind tree
      }
      default {
        # A divider register launches a generated clock from its own clock pin
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
          break
        }
        set kind divider
      }
    }
    set step [expr {[rise_arrival $driver] - [rise_arrival $input]}]
    dict set split $kind [expr {[dict get $split $kind] + $step}]
    set iterm $input
  }
  dict set split gates $gates
  return $split
}

# Collect every clock sink with its latency, clock and kind
set sinks {}
foreach pin [all_registers -clock_pins] {
  set found [pin_latency $pin]
  if {$found eq ""} {
    continue
  }
  lassign $found clock latency inverted
  if {$clock eq ""} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set split [latency_split $iterm]
  set kind register
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set kind sram
  } elseif {[dict get $split gates] > 0} {
    set kind gated
  }
  if {$inverted} {
    append kind _falling
  }
  lappend sinks [list [get_full_name $pin] $clock $latency $kind $split]
  set latency_of([get_full_name $pin]) $latency
}

say "stage $stage, mode $mode, $corner corner, [llength $sinks] clock sinks"

# Summarize each clock, and each kind of sink on it
set clocks [lsort -unique [lmap sink $sinks {lindex $sink 1}]]
foreach clock $clocks {
  set of_clock [lsort -real -index 2 [lsearch -all -inline -index 1 $sinks $clock]]
  set latencies [lmap sink $of_clock {lindex $sink 2}]
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  say ""
  say "$clock: [llength $of_clock] sinks, latency mean [ns $mean], [ns [lindex $latencies 0]] to [ns [lindex $latencies end]],\
    spread [ns [expr {[lindex $latencies end] - [lindex $latencies 0]}]]"
  say "  earliest [lindex $of_clock 0 0], latest [lindex $of_clock end 0]"
  foreach kind [lsort -unique [lmap sink $of_clock {lindex $sink 3}]] {
    set of_kind [lsearch -all -inline -index 3 $of_clock $kind]
    set values [lmap sink $of_kind {lindex $sink 2}]
    set kind_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    say [format "  %-18s %5d sinks, mean %s, %s to %s" $kind [llength $of_kind] [ns $kind_mean] \
      [ns [tcl::mathfunc::min {*}$values]] [ns [tcl::mathfunc::max {*}$values]]]
    foreach part {pad mux gate divider tree} {
      set share [expr {[tcl::mathop::+ {*}[lmap sink $of_kind {dict get [lindex $sink 4] $part}]] / [llength $of_kind]}]
      if {$share != 0} {
        say [format "  %-18s   %-8s %s" "" $part [ns $share]]
      }
    }
  }
}

# Report the paths that skew hurts most, with the skew between their two clock pins
proc clock_pin_of {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    return ""
  }
  set inst [$iterm getInst]
  foreach name {CLK A_CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return "[$inst getName]/$name"
    }
  }
  return ""
}

proc report_pairs {side} {
  say ""
  say "worst $side paths between registers, with capture minus launch latency"
  set shown 0
  foreach end [find_timing_paths -path_delay $side -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
    set launch [clock_pin_of [get_property $end startpoint]]
    set capture [clock_pin_of [get_property $end endpoint]]
    if {![info exists ::latency_of($launch)] || ![info exists ::latency_of($capture)]} {
      continue
    }
    set skew [expr {$::latency_of($capture) - $::latency_of($launch)}]
    say [format "  slack %7s skew %7s  %s -> %s" [ns [get_property $end slack]] [ns $skew] $launch $capture]
    if {[incr shown] == $::pair_count} {
      break
    }
  }
}
report_pairs min
report_pairs max

# Report the timer's own worst skew on each clock
close $out
foreach clock $clocks {
  report_clock_skew -clock $clock -hold >> $report_file
  report_clock_skew -clock $clock -setup >> $report_file
}
puts "clock report: wrote $report_file"
