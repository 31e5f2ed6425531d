# Port timing figures

package require json

# Read a corner's Liberty and the final netlist
proc read_corner_netlist {} {
  set ::views_work $::env(VIEWS_WORK)
  file mkdir $::views_work
  foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
  }
  read_views
  read_verilog $::env(VIEWS_NETLIST)
  link_design malvern_rake
}

# Launch edge time of the worst path to an output
proc launch_time {port rf min_max} {
  set file [file join $::views_work launch.json]
  report_checks -${rf}_to [get_ports $port] -path_delay $min_max -format json > $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  set checks [dict get [json::json2dict $text] checks]
  if {![llength $checks]} {
    error "no path to $port"
  }
  set check [lindex $checks 0]
  set clock [get_clocks [dict get $check source_clock]]
  set edge [expr {[dict get $check source_clock_edge] eq "rise" ? 0 : 1}]
  list [expr {[lindex [$clock waveform] $edge] * 1e9}] [dict get $check source_clock] [dict get $check source_clock_edge]
}

# Worst arrival and slew at a port, in ns
proc port_arrival {port rf min_max} {
  sta::find_requireds
  set vertex [lindex [[sta::get_port_pin_error port $port] vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex $rf $min_max]
  list [expr {[$path arrival] * 1e9}] [get_property [get_ports $port] slew_${min_max}_${rf}]
}

# Setup or hold of an input against the clock of its worst path, as the timing model defines it
# Setup is the data delay less the capture clock's latency plus the register's setup time, hold the
# latency less the data delay plus the hold time.
proc input_check {port min_max} {
  set ends [find_timing_paths -from [get_ports $port] -path_delay $min_max -group_path_count 1]
  if {![llength $ends]} {
    error "no path from $port"
  }
  set end [lindex $ends 0]
  set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
  set latency [$end target_clk_delay]
  set value [expr {$min_max eq "max" ? $data - $latency + [$end margin] : $latency - $data + [$end margin]}]
  set edge [expr {[[$end target_clk_edge] transition] eq "^" ? "rise" : "fall"}]
  list [expr {$value * 1e9}] [get_name [$end target_clk]] $edge
}

# Clock-to-output of an output from the launching clock edge
# The forwarded clock has no path of its own: its edges follow its waveform.
proc output_delay {port rf min_max} {
  if {[llength [get_clocks -quiet $port]]} {
    set launch [expr {[lindex [[get_clocks $port] waveform] [expr {$rf eq "rise" ? 0 : 1}]] * 1e9}]
    set clock $port
    set edge $rf
  } else {
    lassign [launch_time $port $rf $min_max] launch clock edge
  }
  lassign [port_arrival $port $rf $min_max] arrival slew
  list [expr {$arrival - $launch}] $slew $clock $edge
}

# Write the port figures of the constrained ports
proc write_port_figures {file inputs outputs} {
  set out [open $file w]
  puts $out "port\tcheck\tclock\tedge\tvalue_ns"
  foreach port $inputs {
    foreach {min_max check} {max setup min hold} {
      lassign [input_check $port $min_max] value clock edge
      puts $out [format "%s\t%s\t%s\t%s\t%.4f" $port $check $clock $edge $value]
    }
  }
  foreach port $outputs {
    foreach min_max {max min} {
      foreach rf {rise fall} {
        lassign [output_delay $port $rf $min_max] value slew clock edge
        puts $out [format "%s\tclock_to_output_%s_%s\t%s\t%s\t%.4f" $port $min_max $rf $clock $edge $value]
      }
    }
  }
  close $out
}
