# Port timing figures

# Read a corner's Liberty and the final netlist, or the layout of a stage before routing
proc read_corner_netlist {} {
  set ::views_work $::env(VIEWS_WORK)
  file mkdir $::views_work
  foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
  }
  read_views
  if {[stage_layout] ne ""} {
    read_def [stage_layout]
  } else {
    read_verilog $::env(VIEWS_NETLIST)
    link_design malvern_rake
  }
}

# Layout of a stage before routing, if the views are timed on one
proc stage_layout {} {
  expr {[info exists ::env(VIEWS_STAGE_DEF)] ? $::env(VIEWS_STAGE_DEF) : ""}
}

# Read the corner's parasitics, or estimate them from the placement of a stage before routing
proc read_corner_parasitics {} {
  if {[stage_layout] ne ""} {
    source $::env(RC_SETUP)
    estimate_parasitics -placement
  } else {
    read_spef $::env(VIEWS_SPEF)
  }
}

# Write the setup slack of each given output port, in ns
proc write_port_slacks {file ports} {
  set out [open $file w]
  puts $out "port\tslack_ns"
  foreach port [lsort [lmap one [get_ports $ports] { get_name $one }]] {
    set path [lindex [find_timing_paths -to [get_ports $port] -path_delay max -sort_by_slack] 0]
    if {$path eq ""} {
      error "no setup path to $port"
    }
    puts $out [format "%s\t%.6f" $port [get_property $path slack]]
  }
  close $out
}

# Launch edge time of the latest path to an output
# Early paths are taken from the same edge, since a port without a hold bound has no early path end.
proc launch_time {port rf} {
  set file [file join $::views_work launch.json]
  report_checks -${rf}_to [get_ports $port] -path_delay max -format json > $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp {"source_clock": *"([^"]+)",\s*"source_clock_edge": *"(rise|fall)"} $text -> name transition]} {
    error "no path to $port"
  }
  set clock [get_clocks $name]
  set edge [expr {$transition eq "rise" ? 0 : 1}]
  list [expr {[lindex [$clock waveform] $edge] * 1e9}] $name $transition
}

# Worst arrival and slew at a port, in ns
proc port_arrival {port rf min_max} {
  sta::find_requireds
  set vertex [lindex [[sta::get_port_pin_error port $port] vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex $rf $min_max]
  list [expr {[$path arrival] * 1e9}] [get_property [get_ports $port] slew_${min_max}_${rf}]
}

# Port that a clock is defined on, or nothing for a clock defined inside
proc clock_pin {clock} {
  set sources [get_property $clock sources]
  if {[llength $sources] == 1 && [llength [get_ports -quiet [get_full_name [lindex $sources 0]]]]} {
    return [get_full_name [lindex $sources 0]]
  }
  return ""
}

# Setup or hold of an input against each clock edge at a port, as the timing model defines them
# Setup is the data delay less the capture clock's latency plus the register's setup time, hold the
# latency less the data delay plus the hold time. As in the model writer, each figure is the largest
# over the paths from the input to that edge. The result maps {clock edge} to the figure in ns of a
# rising and a falling input.
proc input_margins {port min_max} {
  set margins [dict create]
  foreach rf {rise fall} {
    set ends [find_timing_paths -${rf}_from [get_ports $port] -path_delay $min_max \
      -group_path_count 1000000 -endpoint_path_count 1]
    foreach end $ends {
      set clock [$end target_clk]
      if {$clock eq "NULL" || [clock_pin $clock] eq ""} {
        continue
      }
      set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
      set latency [$end target_clk_delay]
      set value [expr {($min_max eq "max" ? $data - $latency : $latency - $data) + [$end margin]}]
      set key [list [get_name $clock] [expr {[[$end target_clk_edge] transition] eq "^" ? "rise" : "fall"}]]
      if {![dict exists $margins $key $rf] || $value * 1e9 > [dict get $margins $key $rf]} {
        dict set margins $key $rf [expr {$value * 1e9}]
      }
    }
  }
  return $margins
}

# Clock-tree delays of each clock that enters by an input port
# These are the figures of report_clock_latency, the least and the largest network latency over the
# clock's sinks for each edge at the port and at the sinks, as the model writer finds them. The
# result is a list of {pin clock source_edge sink_edge min max} in ns.
proc clock_tree_delays {} {
  set delays {}
  foreach clock [all_clocks] {
    set pin [clock_pin $clock]
    if {$pin eq "" || [get_property [get_ports $pin] direction] ne "input"} {
      continue
    }
    set file [file join $::views_work latency.txt]
    report_clock_latency -clock $clock -digits 6 > $file
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    set edges ""
    set source ""
    set found 0
    foreach line $lines {
      set line [string trim $line]
      if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> from to]} {
        set edges [list $from $to]
      } elseif {[regexp {^(\S+) +(\S+) +source latency$} $line -> source_min source_max]} {
        set source [list $source_min $source_max]
      } elseif {[regexp {^(\S+) +(\S+) +latency$} $line -> total_min total_max]} {
        if {$edges eq "" || $source eq "" || ![string is double -strict $total_min] || ![string is double -strict $total_max]} {
          error "unreadable clock latency of [get_name $clock]: $line"
        }
        lappend delays [list $pin [get_name $clock] {*}$edges [expr {$total_min - [lindex $source 0]}] \
          [expr {$total_max - [lindex $source 1]}]]
        set edges ""
        set source ""
        incr found
      }
    }
    if {!$found} {
      error "no clock latency of [get_name $clock] in its report"
    }
  }
  return $delays
}

# Clock-to-output of an output from the launching clock edge
# The forwarded clock has no path of its own: its edges follow its waveform.
proc output_delay {port rf min_max} {
  if {[llength [get_clocks -quiet $port]]} {
    set launch [expr {[lindex [[get_clocks $port] waveform] [expr {$rf eq "rise" ? 0 : 1}]] * 1e9}]
    set clock $port
    set edge $rf
  } else {
    lassign [launch_time $port $rf] launch clock edge
  }
  lassign [port_arrival $port $rf $min_max] arrival slew
  list [expr {$arrival - $launch}] $slew $clock $edge
}

# Write the port figures of every clocked input and output
# The figures are written to 1 fs, finer than the models' 10 fs, so that rounding never decides
# on which side of a figure a model lies.
proc write_port_figures {file} {
  set out [open $file w]
  puts $out "port\tcheck\tclock\tedge\tvalue_ns"
  foreach port [lsort [lmap one [all_inputs -no_clocks] { get_name $one }]] {
    foreach {min_max check} {max setup min hold} {
      dict for {key values} [input_margins $port $min_max] {
        lassign $key clock edge
        dict for {rf value} $values {
          puts $out [format "%s\t%s_%s\t%s\t%s\t%.6f" $port $check $rf $clock $edge $value]
        }
      }
    }
  }
  foreach port [lsort [lmap one [all_outputs] { get_name $one }]] {
    if {![llength [get_clocks -quiet $port]] && ![llength [find_timing_paths -to [get_ports $port] -path_delay max]]} {
      continue
    }
    foreach min_max {max min} {
      foreach rf {rise fall} {
        lassign [output_delay $port $rf $min_max] value slew clock edge
        puts $out [format "%s\tclock_to_output_%s_%s\t%s\t%s\t%.6f" $port $min_max $rf $clock $edge $value]
      }
    }
  }
  foreach delay [clock_tree_delays] {
    lassign $delay pin clock source sink min max
    puts $out [format "%s\tclock_tree_min_%s\t%s\t%s\t%.6f" $pin $sink $clock $source $min]
    puts $out [format "%s\tclock_tree_max_%s\t%s\t%s\t%.6f" $pin $sink $clock $source $max]
  }
  close $out
}

# Read an SDC as sign-off does, with every clock propagated on the built tree
proc read_propagated_sdc {sdc} {
  set ::clock_tree_built 1
  source $sdc
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1
}
