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
# inside the chip, and the derates and the board drivers, which the models already hold. The bounds
# of the asynchronous ports ignore the clock latency inside the chip, which every arc of the model
# holds, so they are not applied at the board but kept and checked against the arcs further down.
set mode $::env(VIEWS_MODE)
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
set bounds {}
set delayed_inputs {}
set delayed_outputs {}
set cased {}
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
  } elseif {$name eq "set_max_delay" && [string first {[get_ports} $text] >= 0} {
    if {![regexp {^set_max_delay -ignore_clock_latency\s+(-from|-to) (.+) ([0-9.]+)$} $text -> side targets bound] ||
        [catch {lmap port [subst $targets] { get_name $port }} names] || ![llength $names]} {
      puts "views: FAIL unread port bound in $sdc: $text"
      incr unread
      continue
    }
    lappend bounds [list [expr {$side eq "-from" ? "input" : "output"}] $names $bound]
    set reason "bounds checked on the arcs"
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
  if {$name in {set_input_delay set_output_delay set_case_analysis} && [regexp {\[get_ports \{([^\}]+)\}\]$} $text -> port]} {
    switch $name {
      set_input_delay { dict set delayed_inputs $port 1 }
      set_output_delay { dict set delayed_outputs $port 1 }
      set_case_analysis { dict set cased $port 1 }
    }
  }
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
if {$mode ne "shift"} {
  if {![dict exists $divisions out_clk] || [dict get $divisions out_clk] != 4} {
    puts "views: FAIL out_clk is not clk divided by 4 in $sdc, for which the bus launch edges are set"
    exit 1
  }
  set_multicycle_path 2 -setup -start -from [get_clocks core_clk] -to [get_clocks out_clk]
  set_multicycle_path 3 -hold -start -from [get_clocks core_clk] -to [get_clocks out_clk]
}

# Ports that time nothing in the mode
# In shift mode the functional clock pins carry no clock, and test_mode gates the spi_cs_n clear off,
# so spi_cs_n reaches no register although the tester drives it. In the other modes scan_clk carries
# no clock. Such a port must have no path at all.
set unused [expr {$mode eq "shift" ? {adc_bclk clk spi_cs_n spi_sck} : {scan_clk}}]
set missing 0
foreach port $unused {
  if {[llength [find_timing_paths -from [get_ports $port] -path_delay min_max]]} {
    puts "views: FAIL $port has timed paths in $mode mode, where it should time nothing"
    incr missing
  }
}

# Each other port with a budget must have a checked path
foreach {side ports} [list from [dict keys $delayed_inputs] to [dict keys $delayed_outputs]] {
  set pathless {}
  foreach port $ports {
    if {$port in $unused} continue
    foreach min_max {max min} {
      if {![llength [find_timing_paths -$side [get_ports $port] -path_delay $min_max]]} {
        dict lappend pathless $min_max $port
      }
    }
  }
  if {[dict exists $pathless max] && [dict exists $pathless min] && [dict get $pathless max] eq [dict get $pathless min]} {
    set pathless [dict create "max or min" [dict get $pathless max]]
  }
  dict for {min_max names} $pathless {
    puts "views: FAIL no $min_max path $side [llength $names] ports: [join $names]"
    incr missing [llength $names]
  }
}

# Every other port must be a clock, held by case analysis or bounded
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[lmap source [get_property $clock sources] { get_full_name $source }]
}
set bounded [concat {*}[lmap bound $bounds { lindex $bound 1 }]]
set free {}
foreach port [get_ports *] {
  set name [get_name $port]
  if {$name in $unused} {
    lappend free $name
  } elseif {$name ni $clock_ports && ![dict exists $delayed_inputs $name] && ![dict exists $delayed_outputs $name] &&
            ![dict exists $cased $name] && $name ni $bounded} {
    lappend free $name
  }
}
if {[lsort $free] ne [lsort $unused]} {
  puts "views: FAIL ports without a budget at the board are [lsort $free], not [lsort $unused]"
  incr missing
}
puts "views: case analysis on [join [lsort [dict keys $cased]]], unused in $mode: [join [lsort $free]]"

# Report the worst paths and the worst slack of each interface
check_setup -verbose
report_checks -path_delay min_max -group_path_count 1 -format end
if {$mode ne "shift"} {
  report_checks -path_delay max -format full_clock_expanded -to [get_ports {out_data[*] out_valid out_last}]
  report_checks -path_delay min -format full_clock_expanded -to [get_ports {out_data[*] out_valid out_last}]
  set interfaces {
    "ADC inputs" {-from {adc_fsync[*] adc_sdata[*]}}
    "SPI inputs" {-from {spi_mosi spi_cs_n}}
    "SPI output" {-to spi_miso}
    "output bus" {-to {out_data[*] out_valid out_last}}
    "every path" {}
  }
} else {
  set interfaces {"every path" {}}
}

# Give the setup and hold slack of each group of tester ports in shift mode
# The tester applies every input 10 ns after the rising edge of scan_clk and strobes every output
# 5 ns before it, so each group is shown against those budgets.
if {$mode eq "shift"} {
  foreach {side ports} [list from [dict keys $delayed_inputs] to [dict keys $delayed_outputs]] {
    set groups [dict create]
    foreach port $ports {
      if {$port ni $unused} {
        dict lappend groups [regsub {\[\d+\]$} $port {}] $port
      }
    }
    dict for {group members} $groups {
      set text "views: budget $group"
      set failed 0
      foreach {min_max check} {max setup min hold} {
        set path [lindex [find_timing_paths -$side [get_ports $members] -path_delay $min_max -sort_by_slack] 0]
        if {$path eq ""} {
          append text ", no $check path"
          set failed 1
          continue
        }
        set slack [get_property $path slack]
        set port [get_name [get_property $path [expr {$side eq "from" ? "startpoint" : "endpoint"}]]]
        append text [format ", %s slack %.3f ns (%s)" $check $slack [regsub {^u_chip/} $port {}]]
        if {$slack < 0} {
          set failed 1
        }
      }
      puts "$text, [expr {$failed ? "FAIL" : "PASS"}]"
    }
  }
}
proc worst_path {min_max args} {
  lindex [find_timing_paths {*}$args -path_delay $min_max -sort_by_slack] 0
}
set negative 0
set worst(setup) none
set worst(hold) none
foreach {interface filter} $interfaces {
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

# Set the models' setup slack of the clocked outputs against the flat netlist's, port by port
# The worst and the best bit of the bus are named on each side, and the loss is the difference of the
# worst. A group passes when its worst slack through the models is zero or more.
if {[info exists ::env(VIEWS_FLAT_SLACKS)]} {
  set channel [open $::env(VIEWS_FLAT_SLACKS)]
  set flat {}
  foreach line [lrange [split [string trim [read $channel]] \n] 1 end] {
    lassign [split $line \t] port slack
    dict set flat $port $slack
  }
  close $channel
  foreach {group ports} {"output bus" {out_data[*] out_valid out_last} spi_miso spi_miso} {
    set sides {}
    foreach side {models flat} {
      set slacks {}
      foreach port [get_ports $ports] {
        set name [get_name $port]
        if {$side eq "flat"} {
          if {![dict exists $flat $name]} {
            puts "views: FAIL no flat slack of $name in $::env(VIEWS_FLAT_SLACKS)"
            exit 1
          }
          lappend slacks [list $name [dict get $flat $name]]
        } else {
          set path [worst_path max -to $port]
          if {$path eq ""} {
            puts "views: FAIL no setup path to $name at the board"
            exit 1
          }
          lappend slacks [list $name [get_property $path slack]]
        }
      }
      set slacks [lsort -real -index 1 $slacks]
      dict set sides $side [list [lindex $slacks 0] [lindex $slacks end]]
    }
    set text "views: compare $group setup"
    foreach side {models flat} {
      lassign [dict get $sides $side] worst_bit best_bit
      append text [format ", %s %.3f ns (%s)" $side [lindex $worst_bit 1] [lindex $worst_bit 0]]
      if {[llength [get_ports $ports]] > 1} {
        append text [format " to %.3f ns (%s)" [lindex $best_bit 1] [lindex $best_bit 0]]
      }
    }
    set models_worst [lindex [dict get $sides models] 0 1]
    set loss [expr {[lindex [dict get $sides flat] 0 1] - $models_worst}]
    puts [format "%s, models' loss %.3f ns, %s" $text $loss [expr {$models_worst >= 0 ? "PASS" : "FAIL"}]]
  }
}

# Clock-tree delays of the models, from the Liberty text
# OpenSTA keeps the clock-tree arcs out of its timing graph, so they are read from the files. The
# result maps {pin min|max source_edge} to the delays of that edge at the port, over both models.
proc model_clock_trees {files} {
  set trees [dict create]
  foreach file $files {
    set channel [open $file]
    set text [read $channel]
    close $channel
    foreach block [lrange [split [string map [list "\n    pin(" \x01] $text] \x01] 1 end] {
      if {![regexp {^"([^"]+)"} $block -> pin]} continue
      foreach {all sense kind rise fall} [regexp -all -inline \
        {timing_sense : (\w+);\s*timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([^"]+)"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("([^"]+)"\);} $block] {
        set sources [expr {$sense eq "negative_unate" ? {fall rise} : {rise fall}}]
        dict lappend trees [list $pin $kind [lindex $sources 0]] $rise
        dict lappend trees [list $pin $kind [lindex $sources 1]] $fall
      }
    }
  }
  return $trees
}
set trees [model_clock_trees [list $::env(VIEWS_LATE_MODEL) $::env(VIEWS_EARLY_MODEL)]]

# Largest figure of the model's arcs between a port and its clock pins, as the bound counts it
# An input's figure is its setup plus the largest clock-tree delay of the capturing edge, since the
# setup already takes the capture latency off. An output's figure is its clock-to-output at the
# board load less the least clock-tree delay of the launching edge, since the bound starts at the
# register's clock pin. Both lie on the safe side of the flat netlist. The result is
# {figure clock_pin arcs}, with every arc of the port listed by clock pin, or nothing without a
# setup or clock-to-output arc.
proc port_figure {port direction trees} {
  set pin [get_pins u_chip/$port]
  set best ""
  set arcs {}
  foreach edge [get_timing_edges -to $pin] {
    if {[$edge role] eq "wire"} continue
    set clock_pin [get_name [$edge from_pin]]
    foreach arc [$edge timing_arcs] {
      set clock_edge [$arc from_edge_name]
      dict lappend arcs $clock_pin "[$arc role] $clock_edge [$arc to_edge_name]"
      set counted [expr {$direction eq "input" ? {setup recovery} : {{Reg Clk to Q}}}]
      if {[$arc role] ni $counted} continue
      set kind [expr {$direction eq "input" ? "max" : "min"}]
      if {![dict exists $trees [list $clock_pin $kind $clock_edge]]} {
        return [list "" $clock_pin "no $kind clock-tree delay of $clock_pin $clock_edge"]
      }
      set delay [lindex [lsort -real [$edge arc_delay_strings $arc 0 6]] end]
      set tree [dict get $trees [list $clock_pin $kind $clock_edge]]
      if {$direction eq "input"} {
        set figure [expr {$delay + [tcl::mathfunc::max {*}$tree]}]
      } else {
        set figure [expr {$delay - [tcl::mathfunc::min {*}$tree]}]
      }
      if {$best eq "" || $figure > [lindex $best 0]} {
        set best [list $figure $clock_pin]
      }
    }
  }
  if {$best eq ""} {
    return ""
  }
  return [list {*}$best $arcs]
}

# Hold each bounded port to its bound, one line for each group of ports
# The groups are the bus names and the single ports, in the SDC's order.
set port_arcs {}
foreach bound $bounds {
  lassign $bound direction names limit
  set groups [dict create]
  foreach name $names {
    dict lappend groups [regsub {\[\d+\]$} $name {}] $name
  }
  dict for {group members} $groups {
    set largest ""
    set failed {}
    foreach name $members {
      set result [port_figure $name $direction $trees]
      if {$result eq "" && $mode ne "shift" && [string match {scan_in\[*\]} $name]} {
        # A scan input is not driven outside shift, where its budget is checked on the shift views.
        # Where its chain starts on a register of a clock made inside the chip (the divided output
        # clock), the models relate it to no clock pin and carry no arc for it.
        puts "views: bound $name not in the $mode models: its first register's clock is made inside the chip; its shift budget is checked on the shift views"
        continue
      }
      if {$result eq ""} {
        lappend failed "$name has no arc"
        continue
      }
      lassign $result figure clock_pin arcs
      if {$figure eq ""} {
        lappend failed "$name: $arcs"
        continue
      }
      dict set port_arcs $name $arcs
      if {$largest eq "" || $figure > [lindex $largest 0]} {
        set largest [list $figure $name $clock_pin]
      }
    }
    if {$largest ne ""} {
      lassign $largest figure name clock_pin
      set text [format "%s %.3f ns, model %.3f ns (%s at %s), slack %.3f ns" \
        $group $limit $figure $name $clock_pin [expr {$limit - $figure}]]
    } else {
      set text [format "%s %.3f ns, no model figure" $group $limit]
    }
    if {[llength $failed] || $largest eq "" || $figure > $limit} {
      puts "views: bound $text, FAIL[expr {[llength $failed] ? ": [join $failed {, }]" : ""}]"
      incr missing
    } else {
      puts "views: bound $text, PASS"
    }
  }
}

# Hold rst_n to its synchronizers
# The pad's reset clears the core and the ADC domain at once and is released through a reset
# synchronizer clocked by clk and one clocked by adc_bclk, so the model may relate only its rising
# edge to those two clock pins, and never as a hold or removal check.
if {$mode ne "shift"} {
  set related [lsort [dict keys [expr {[dict exists $port_arcs rst_n] ? [dict get $port_arcs rst_n] : {}}]]]
  set wrong {}
  foreach clock_pin $related {
    foreach arc [dict get $port_arcs rst_n $clock_pin] {
      lassign $arc role clock_edge data_edge
      if {$role ni {setup recovery} || $data_edge ne "rise"} {
        lappend wrong "$role $data_edge at $clock_pin"
      }
    }
  }
  set text "rst_n released through the synchronizers of adc_bclk and clk, model arcs at [join $related {, }]"
  if {$related ne {adc_bclk clk} || [llength $wrong]} {
    puts "views: rule $text[expr {[llength $wrong] ? ", [join $wrong {, }]" : ""}], FAIL"
    incr missing
  } else {
    puts "views: rule $text, rising edge only, PASS"
  }
}

# See that min-delay analysis takes the early model's clock-to-output
# With the late model alone, the early and late arrivals at the board are the same.
if {$mode ne "shift"} {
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
}
if {$missing || $negative} {
  puts "views: model FAIL, $negative negative slacks and $missing missing checks"
  exit 1
}
puts "views: model PASS, [llength [get_lib_pins $models(late)/malvern_rake/*]] pins, every slack positive"
