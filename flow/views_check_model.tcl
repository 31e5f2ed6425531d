# Read-back of the chip's timing models at one corner

# Read the late model for max-delay and the early one for min-delay analysis
# Only this corner's two models are read, because OpenSTA gives a generated clock the latency of
# one corner when several are loaded, and the fast models would then be timed with slow delays.
read_liberty -max $::env(VIEWS_LATE_MODEL)
read_liberty -min $::env(VIEWS_EARLY_MODEL)
if {[llength [get_libs *]] != 2} {
  puts "views: FAIL [llength [get_libs *]] libraries in the session, not the two models of one corner"
  exit 1
}
foreach delay {late early} {
  set library [get_libs -quiet *_$delay]
  if {[llength $library] != 1 || ![llength [get_lib_cells -quiet [get_name $library]/malvern_rake]]} {
    puts "views: FAIL no cell malvern_rake in one $delay library"
    exit 1
  }
  set models($delay) [get_name $library]
}
if {[string range $models(late) 0 end-5] ne [string range $models(early) 0 end-6]} {
  puts "views: FAIL the late model $models(late) and the early model $models(early) are of two corners"
  exit 1
}

# Wrap the model in a board-level netlist with the chip's port names
set buses {}
set bus_bits {}
set ports {}
foreach pin [get_lib_pins $models(late)/malvern_rake/*] {
  set name [get_name $pin]
  set direction [get_property $pin direction]
  if {$direction ni {input output}} continue
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
    dict set buses $base $direction
    dict lappend bus_bits $base $bit
  } else {
    lappend ports [list $name $direction]
  }
}
set ports [lsearch -all -inline -not -regexp $ports "^([join [dict keys $buses] |]) "]
set declarations {}
set connections {}
foreach entry $ports {
  lassign $entry name direction
  lappend declarations "  $direction $name"
  lappend connections "    .$name\($name\)"
}
dict for {base direction} $buses {
  set bits [lsort -integer [dict get $bus_bits $base]]
  lappend declarations "  $direction \[[lindex $bits end]:[lindex $bits 0]\] $base"
  lappend connections "    .$base\($base\)"
}
set wrapper $::env(VIEWS_WORK)/board_$models(late).v
set out [open $wrapper w]
puts $out "module board (\n[join [lmap entry [concat $ports [dict keys $buses]] { lindex $entry 0 }] {, }]\n);\n[join $declarations ";\n"];\n\n  malvern_rake u_chip (\n[join $connections ",\n"]\n  );\nendmodule"
close $out
read_verilog $wrapper
link_design board

# Apply the mode's SDC view at the board's ports
# Clocks, uncertainties, port delays, loads and case analysis on ports are taken as they are. A
# generated clock on a port whose source is a generated clock inside the chip is defined from that
# clock's own source, with the two divisions multiplied. The rest is left out: commands on pins
# inside the chip, the derates and the board drivers, which the models already hold, and the bounds
# of the asynchronous ports, which ignore the clock latency inside the chip that every arc of the
# model holds. Sign-off and the flat-netlist timing of the views check those.
set sdc $::env(VIEWS_SDC)
set channel [open $sdc]
set lines [split [read $channel] \n]
close $channel
set command ""
set inside {}
set divisions {}
set taken {}
set left {}
set unread 0
foreach line $lines {
  append command $line \n
  if {![info complete $command]} continue
  set text [string trim [regsub -all {\\\n} $command " "]]
  set command ""
  if {$text eq "" || [string match #* $text]} continue
  set name [lindex [split $text] 0]
  set reason ""
  if {$name eq "create_generated_clock"} {
    set pattern {^create_generated_clock -name (\S+) -source \[get_(ports|pins) \{([^\}]+)\}\] -divide_by (\d+) \[get_(ports|pins) \{([^\}]+)\}\]$}
    if {![regexp $pattern $text -> clock source_kind source divide target_kind target]} {
      puts "views: FAIL unread generated clock in $sdc: $text"
      incr unread
      continue
    }
    if {$source_kind eq "pins"} {
      if {![dict exists $inside $source]} {
        puts "views: FAIL generated clock $clock from $source, which carries no generated clock in $sdc"
        incr unread
        continue
      }
      lassign [dict get $inside $source] source master_divide
      set divide [expr {$divide * $master_divide}]
    }
    if {$target_kind eq "pins"} {
      dict set inside $target [list $source $divide]
      set reason "inside the chip"
    } else {
      create_generated_clock -name $clock -source [get_ports $source] -divide_by $divide [get_ports $target]
      dict set divisions $clock $divide
      dict incr taken $name
      continue
    }
  } elseif {$name eq "current_design"} {
    continue
  } elseif {[string first {[get_pins} $text] >= 0} {
    set reason "inside the chip"
  } elseif {$name in {set_timing_derate set_driving_cell}} {
    set reason "held by the models"
  } elseif {$name in {set_max_delay set_min_delay set_false_path set_multicycle_path}} {
    if {[string first {[get_ports} $text] >= 0} {
      set reason "asynchronous ports"
    }
  } elseif {$name in {set_clock_uncertainty set_propagated_clock}} {
    if {![regexp {([^\s\{\}\[\]]+)\}?\]?$} $text -> clock] || ![llength [get_clocks -quiet $clock]]} {
      set reason "clock inside the chip"
    }
  } elseif {$name ni {create_clock set_input_delay set_output_delay set_load set_case_analysis}} {
    puts "views: FAIL unknown command $name in $sdc"
    incr unread
    continue
  }
  if {$reason ne ""} {
    dict incr left "$name ($reason)"
    continue
  }
  if {[catch {eval $text} message]} {
    puts "views: FAIL $text: $message"
    incr unread
    continue
  }
  dict incr taken $name
}
if {$unread || ![dict size $taken]} {
  puts "views: FAIL [dict size $taken] kinds of command read from $sdc, $unread unread"
  exit 1
}
puts "views: board constraints taken from [file tail $sdc]: [join [lmap {key count} $taken {string cat "$key $count"}] {, }]"
puts "views: left out: [join [lmap {key count} $left {string cat "$key $count"}] {, }]"

# Launch the bus at the divided clock's falling edge, two clk periods before the capturing edge
# The chip launches each word on the falling edge of the divided clock and the next one an out_clk
# period later. Its model relates the bus to every rising edge of clk, so the setup launch is moved
# back to the edge of that fall, and the hold launch forward to the next word's edge.
if {![dict exists $divisions out_clk] || [dict get $divisions out_clk] != 4} {
  puts "views: FAIL out_clk is not clk divided by 4 in $sdc, for which the bus launch edges are set"
  exit 1
}
set_multicycle_path 2 -setup -start -from [get_clocks core_clk] -to [get_clocks out_clk]
set_multicycle_path 3 -hold -start -from [get_clocks core_clk] -to [get_clocks out_clk]

# Each budgeted port must have a checked path, and only the asynchronous ports may go without
set missing 0
set inputs [get_ports {adc_fsync[*] adc_sdata[*] spi_mosi spi_cs_n}]
set outputs [get_ports {spi_miso out_data[*] out_valid out_last}]
foreach port $inputs {
  foreach min_max {max min} {
    if {![llength [find_timing_paths -from $port -path_delay $min_max]]} {
      puts "views: FAIL no $min_max path from [get_name $port]"
      incr missing
    }
  }
}
foreach port $outputs {
  foreach min_max {max min} {
    if {![llength [find_timing_paths -to $port -path_delay $min_max]]} {
      puts "views: FAIL no $min_max path to [get_name $port]"
      incr missing
    }
  }
}
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[lmap source [get_property $clock sources] { get_full_name $source }]
}
set free {}
foreach port [get_ports *] {
  set name [get_name $port]
  if {$name in $clock_ports} continue
  if {[get_property $port direction] eq "input"} {
    set paths [find_timing_paths -from $port -path_delay min_max]
  } else {
    set paths [find_timing_paths -to $port -path_delay min_max]
  }
  if {![llength $paths]} {
    lappend free $name
  }
}
set expected {bist_done bist_fail irq rst_n scan_clk scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_out[0] scan_out[1] scan_out[2] scan_out[3] test_mode}
if {[lsort $free] ne [lsort $expected]} {
  puts "views: FAIL untimed ports at the board are [lsort $free], not [lsort $expected]"
  incr missing
}
puts "views: untimed at the board (static or asynchronous): [join [lsort $free]]"

# Report the worst paths and the worst slack of each interface
check_setup -verbose
report_checks -path_delay min_max -group_path_count 1 -format end
report_checks -path_delay max -format full_clock_expanded -to [get_ports {out_data[*] out_valid out_last}]
report_checks -path_delay min -format full_clock_expanded -to [get_ports {out_data[*] out_valid out_last}]
proc worst_path {min_max args} {
  lindex [find_timing_paths {*}$args -path_delay $min_max -sort_by_slack] 0
}
set negative 0
foreach {interface filter} {
  "ADC inputs" {-from {adc_fsync[*] adc_sdata[*]}}
  "SPI inputs" {-from {spi_mosi spi_cs_n}}
  "SPI output" {-to spi_miso}
  "output bus" {-to {out_data[*] out_valid out_last}}
  "every path" {}
} {
  foreach {min_max check} {max setup min hold} {
    set path [worst_path $min_max {*}[lmap word $filter { expr {[string match -* $word] ? $word : [get_ports $word]} }]]
    if {$path eq ""} {
      puts "views: FAIL no $check path for the $interface"
      incr missing
      continue
    }
    set slack [get_property $path slack]
    set ends "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
    puts [format "views: %s %s slack %.3f ns, %s" $interface $check $slack $ends]
    if {$slack < 0} {
      puts [format "views: FAIL %s %s slack %.3f ns, %s" $interface $check $slack $ends]
      incr negative
    }
    set worst($check) [format "%.3f ns (%s)" $slack $ends]
  }
}
puts "views: model at the board, worst setup slack $worst(setup), hold slack $worst(hold)"

# See that min-delay analysis takes the early model's clock-to-output
# With the late model alone, the early and late arrivals at the board are the same.
set spread {}
foreach port [get_ports {spi_miso out_clk out_data[*] out_valid out_last}] {
  set vertex [lindex [[sta::get_port_pin_error port [get_name $port]] vertices] 0]
  foreach rf {rise fall} {
    set early [[sta::vertex_worst_arrival_path_rf $vertex $rf min] arrival]
    set late [[sta::vertex_worst_arrival_path_rf $vertex $rf max] arrival]
    if {$early >= $late} {
      puts [format "views: FAIL early %s arrival at %s of %.3f ns is not below the late one" $rf [get_name $port] [expr {$early * 1e9}]]
      incr missing
    }
    lappend spread [expr {($late - $early) * 1e9}]
  }
}
set spread [lsort -real $spread]
puts [format "views: early and late clock-to-output at the board %.3f to %.3f ns apart" [lindex $spread 0] [lindex $spread end]]
if {$missing || $negative} {
  puts "views: model FAIL, $negative negative slacks and $missing missing checks"
  exit 1
}
puts "views: model PASS, [llength [get_lib_pins $models(late)/malvern_rake/*]] pins, every slack positive"
