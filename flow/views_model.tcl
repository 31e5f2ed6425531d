# Timing model of the chip at one corner

source flow/common.tcl
source flow/views_ports.tcl

set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set view [expr {$mode eq "func" ? $corner : "${corner}_$mode"}]
read_corner_netlist

# Constrain as sign-off does, from the SDC without driving cells
read_propagated_sdc $::env(VIEWS_MODEL_SDC)

# Read the corner's parasitics
read_corner_parasitics

# Write the model
# The writer sets the SDC's derates aside and gives each output only its late clock-to-output, so
# its figures are replaced below. Its pins, arcs and load axis are kept.
write_timing_model -library_name malvern_rake_$view -cell_name malvern_rake $::views_work/model_$view.lib
puts "views: wrote the timing model of $view"

# Put the board driver on late paths only
# Every arc is timed again below with sign-off's derates. A late figure then carries the board driver's
# delay and slew, which the board adds once more in front of the model, and an early figure starts
# from an ideal edge at the pin, so both lie on the safe side of the chip's timing.
source $::env(VIEWS_LATE_DRIVERS)

# Find the setup and hold of each input against each clock edge at a port
set checks [open $::views_work/checks_$view.tsv w]
puts $checks "pin\trelated_pin\ttiming_type\trise_constraint\tfall_constraint"
foreach port [lsort [lmap one [all_inputs -no_clocks] { get_name $one }]] {
  foreach {min_max check} {max setup min hold} {
    dict for {key values} [input_margins $port $min_max] {
      lassign $key clock edge
      set row [list $port [clock_pin [get_clocks $clock]] ${check}_[expr {$edge eq "rise" ? "rising" : "falling"}]]
      foreach rf {rise fall} {
        lappend row [expr {[dict exists $values $rf] ? [format %.6f [dict get $values $rf]] : ""}]
      }
      puts $checks [join $row \t]
    }
  }
}
close $checks
puts "views: measured the input checks of $view"

# Find the clock-tree delays of each clock input with the derates
set trees [open $::views_work/clock_trees_$view.tsv w]
puts $trees "pin\tclock\tsource_edge\tsink_edge\tmin\tmax"
foreach delay [clock_tree_delays] {
  lassign $delay pin clock source sink min max
  puts $trees [format "%s\t%s\t%s\t%s\t%.6f\t%.6f" $pin $clock $source $sink $min $max]
}
close $trees
puts "views: measured the clock trees of $view"

# Time the forwarded clock and the bus as data of the divided clock
# The model relates outputs only to clocks defined on ports, and the divided clock is defined inside.
# Both of its edges follow a rising edge of clk, so these outputs get rising_edge arcs from clk.
# With the generated clock on its port, the port's arrival keeps the latency of the first load.
# In shift mode out_clk carries scan_clk and the port registers take it, so nothing is moved.
set forwarded {}
if {[llength [get_clocks -quiet out_clk]]} {
  set forwarded [get_ports {out_clk out_valid out_last out_data[*]}]
  delete_generated_clock [get_clocks out_clk]
  set_output_delay 0.0 -clock out_div_clk $forwarded
}

# Find the launching edge of each clocked output
foreach clock [all_clocks] {
  if {[clock_pin $clock] eq "clk"} {
    set clk_period [get_property $clock period]
  }
}
set forwarded_names [lmap one $forwarded { get_name $one }]
set outputs {}
foreach port [lsort [lmap one [all_outputs] { get_name $one }]] {
  if {![llength [find_timing_paths -to [get_ports $port] -path_delay max]]} {
    continue
  }
  foreach rf {rise fall} {
    lassign [launch_time $port $rf] launch clock edge
    set pin [clock_pin [get_clocks $clock]]
    if {$port in $forwarded_names} {
      set cycles [expr {$launch / $clk_period}]
      if {abs($cycles - round($cycles)) > 1e-6} {
        error "$port is launched at $launch ns, off the rising edges of clk"
      }
      set arc {clk rising_edge}
    } elseif {$pin ne ""} {
      set arc [list $pin [expr {$edge eq "rise" ? "rising_edge" : "falling_edge"}]]
    } else {
      error "$port is launched by $clock, which no model pin carries"
    }
    dict set outputs $port $rf [list $launch {*}$arc]
  }
}

# Time the clocked outputs over the model's load axis and the board load
# The board load is added to the axis so that the model is exact where the port budgets are checked.
# An output whose rising and falling edges follow two clock edges (out_clk in shift mode) gets two
# arcs, each with the tables of its own transition only.
set channel [open $::views_work/model_$view.lib]
set text [read $channel]
close $channel
if {![regexp {variable_1 : total_output_net_capacitance;\s*index_1\("([^"]*)"\)} $text -> axis]} {
  error "no load axis in the model"
}
if {![string is double -strict $::env(VIEWS_BOARD_LOAD)]} {
  error "no board load in the SDC"
}
set loads [lsort -real -unique [concat [split [string map {" " ""} $axis] ,] $::env(VIEWS_BOARD_LOAD)]]
set arcs [open $::views_work/arcs_$view.tsv w]
puts $arcs "pin\trelated_pin\ttiming_type\tdelay\tload_pf\tcell_rise\tcell_fall\trise_transition\tfall_transition"
foreach load $loads {
  set_load $load [get_ports [dict keys $outputs]]
  dict for {port launches} $outputs {
    lassign [dict get $launches rise] rise_launch rise_related rise_type
    lassign [dict get $launches fall] fall_launch fall_related fall_type
    foreach {min_max delay} {max late min early} {
      lassign [port_arrival $port rise $min_max] rise rise_slew
      lassign [port_arrival $port fall $min_max] fall fall_slew
      set rise_figures [list [format %.6f [expr {$rise - $rise_launch}]] [format %.6f $rise_slew]]
      set fall_figures [list [format %.6f [expr {$fall - $fall_launch}]] [format %.6f $fall_slew]]
      if {$rise_related eq $fall_related && $rise_type eq $fall_type} {
        set rows [list [list $rise_related $rise_type {*}$rise_figures {*}$fall_figures]]
      } else {
        set rows [list [list $rise_related $rise_type {*}$rise_figures "" ""] \
          [list $fall_related $fall_type "" "" {*}$fall_figures]]
      }
      foreach row $rows {
        lassign $row related type cell_rise rise_transition cell_fall fall_transition
        puts $arcs [join [list $port $related $type $delay $load $cell_rise $cell_fall $rise_transition $fall_transition] \t]
      }
    }
  }
}
close $arcs
puts "views: measured the clocked outputs of $view at [llength $loads] loads"
