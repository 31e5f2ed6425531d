# Power report structure

set layout $::env(POWER_ODB)
set spef $::env(POWER_SPEF)
set out_dir $::env(POWER_REPORTS)
file mkdir $out_dir
puts "report_power: layout $layout"

# Read the typical corner that sign-off takes power at
source flow/common.tcl
read_views
foreach lib [concat $::env(LIB_TYP) $::env(MACRO_LIBS_TYP) $::env(IO_LIB_TYP)] {
  read_liberty $lib
}
read_db $layout
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
read_spef $spef
puts "report_power: parasitics $spef"
set block [ord::get_db_block]

proc microns {dbu} {
  format %.2f [ord::dbu_to_microns $dbu]
}

# List every cell with its place
set file [open $out_dir/cells.tsv w]
puts $file "instance\tmaster\tx_um\ty_um"
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_Filler* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  puts $file "[$inst getName]\t[$master getName]\t[microns [expr {([$box xMin] + [$box xMax]) / 2}]]\t[microns [expr {([$box yMin] + [$box yMax]) / 2}]]"
  incr cells
}
close $file
puts "report_power: $cells cells listed"

# List the masters' areas
set file [open $out_dir/masters.tsv w]
puts $file "master\tarea_um2"
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    puts $file "[$master getName]\t[format %.4f [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]]"
  }
}
close $file

# Tell whether a net feeds a clock input of a gate, a register or a clock mux
proc feeds_clock_input {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    set pin [[$iterm getMTerm] getName]
    if {([$master isBlock] && [string match *CLK $pin]) || ([regexp {^sg13g2_(s?df|dl[hl]|s?lgcp)} [$master getName]] && $pin eq "CLK")} {
      return 1
    }
    if {[string match sg13g2_mux2* [$master getName]] && $pin in {A0 A1}} {
      set output [[$iterm getInst] findITerm X]
      if {[$output getNet] ne "NULL" && [feeds_clock_input [$output getNet]]} {
        return 1
      }
    }
  }
  return 0
}

# Walk each clock from its pad through buffers, inverters, muxes, gates and dividers
# A register is a divider when its output reaches a clock input. The walk writes
# one line for each load pin of each clock net.
set file [open $out_dir/clock_nets.tsv w]
puts $file "clock\tnet\tdriver\tdriver_master\tload\tload_master\tload_pin"
set visited [dict create]
foreach {clock pad} {clk u_pad_clk adc_bclk u_pad_adc_bclk spi_sck u_pad_spi_sck scan_clk u_pad_scan_clk} {
  set pending [list [[[$block findInst $pad] findITerm p2c] getNet]]
  set nets 0
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] $clock
    incr nets
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set driver_name [expr {$driver eq "" ? "-" : [$driver getName]}]
    set driver_master [expr {$driver eq "" ? "-" : [[$driver getMaster] getName]}]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      puts $file "$clock\t[$net getName]\t$driver_name\t$driver_master\t[$inst getName]\t$master\t$pin"
      set passes 0
      if {[regexp {^sg13g2_(buf|inv|dly|s?lgcp)} $master] && $pin in {A CLK}} {
        set passes 1
      } elseif {[string match sg13g2_mux2* $master] && $pin in {A0 A1}} {
        set passes 1
      } elseif {[regexp {^sg13g2_s?df} $master] && $pin eq "CLK"} {
        set output [$inst findITerm Q]
        if {$output ne "NULL" && [$output getNet] ne "NULL" && [feeds_clock_input [$output getNet]]} {
          set passes 1
        }
      }
      if {!$passes} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  puts "report_power: clock $clock has $nets nets from $pad"
}
close $file

# Follow an output pad's net back through buffers and inverters to its register
proc source_register {iterm} {
  set steps {}
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return [list - - $steps]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return [list - - $steps]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|dly)} $master]} {
      lappend steps "[$inst getName]:$master"
      set iterm [$inst findITerm A]
      continue
    }
    return [list $inst $master $steps]
  }
}

# Time each signal pad's core pin at the typical corner
set corner [sta::cmd_corner]
set file [open $out_dir/pads.tsv w]
puts $file "pad\tmaster\tpin\tnet\tslew_rise_ns\tslew_fall_ns\tload_pf\tpin_load_pf\tsource\tsource_master\tsource_distance_um\tbetween"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isPad]} {
    continue
  }
  foreach pin_name {c2p p2c} {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins [$inst getName]/$pin_name]
    set net [get_nets -of_objects $pin]
    set load [$net capacitance $corner max]
    set pin_load [$net pin_capacitance $corner max]
    set source -
    set source_master -
    set distance -
    set between -
    if {$pin_name eq "c2p"} {
      lassign [source_register $iterm] register register_master steps
      if {$register ne "-"} {
        set source [$register getName]
        set source_master $register_master
        set pad_box [$iterm getBBox]
        set register_box [$register getBBox]
        set distance [microns [expr {abs(([$pad_box xMin] + [$pad_box xMax] - [$register_box xMin] - [$register_box xMax]) / 2) \
          + abs(([$pad_box yMin] + [$pad_box yMax] - [$register_box yMin] - [$register_box yMax]) / 2)}]]
      }
      if {[llength $steps] > 0} {
        set between [join $steps ,]
      }
    }
    puts $file [format "%s\t%s\t%s\t%s\t%.4f\t%.4f\t%.5f\t%.5f\t%s\t%s\t%s\t%s" [$inst getName] [$master getName] $pin_name \
      [get_full_name $net] [get_property $pin slew_max_rise] [get_property $pin slew_max_fall] \
      [expr {$load * 1e12}] [expr {$pin_load * 1e12}] $source $source_master $distance $between]
  }
}
close $file
puts "report_power: wrote $out_dir/cells.tsv, clock_nets.tsv and pads.tsv"
