# SRAM clock against its read capture clocks

# Read a sign-off timing run's database and parasitics at one corner
set run $::env(SRAM_CLOCKS_RUN)
set corner $::env(SRAM_CLOCKS_CORNER)
namespace eval ::so {}
set sta_script [open $run/timing/func/$corner/sta.tcl]
foreach line [split [read $sta_script] \n] {
  if {[string match {set ::so::libs *} $line]} {
    eval $line
  }
}
close $sta_script
foreach lib $::so::libs {
  read_liberty $lib
}
read_db $run/layout/final.odb
set spef $run/parasitics/$corner.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# Compare arrivals without the derates, which would move early and late apart
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set period [get_property [get_clocks core_clk] period]

# Take each macro's clock pin and the clock pins of its wrapper's read captures from the read paths
set worst 1e9
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set macro [$inst getName]
  set wrapper [string range $macro 0 [expr {[string last / $macro] - 1}]]
  set report_file [file join [pwd] [file tail $macro].sram_clocks.rpt]
  report_checks -path_delay max -from [get_pins $macro/A_CLK] -to [get_pins $wrapper/read_data*/D] \
    -format full_clock -group_path_count 1000 -endpoint_path_count 1 -digits 3 > $report_file
  set channel [open $report_file]
  set text [read $channel]
  close $channel
  file delete $report_file
  if {$text eq ""} { error "report_sram_clocks: no report captured for $macro" }
  set macro_clock ""
  set earliest 1e9
  set captures 0
  foreach line [split $text \n] {
    if {[regexp {^\s*\S+\s+(\S+)\s+\^ \S+/A_CLK } $line -> time]} {
      set macro_clock $time
    } elseif {[regexp {^\s*\S+\s+(\S+)\s+\^ \S+/read_data\[\d+\]\S*/CLK } $line -> time]} {
      set earliest [expr {min($earliest, $time - $period)}]
      incr captures
    }
  }
  if {$macro_clock eq "" || $captures == 0} {
    error "report_sram_clocks: no read path found for $macro"
  }
  set lead [expr {$earliest - $macro_clock}]
  set worst [expr {min($worst, $lead)}]
  puts [format "report_sram_clocks: %s %s A_CLK %.3f ns, earliest of %d captures %.3f ns, %+.3f ns" \
    $corner $wrapper $macro_clock $captures $earliest $lead]
}
puts [format "report_sram_clocks: %s worst capture clock against its A_CLK %+.3f ns" $corner $worst]
