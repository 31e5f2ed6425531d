# Reset and scan enable buffer trees

# Tell whether an instance is a plain buffer
proc is_buffer {inst} {
  string match sg13g2_buf_* [[$inst getMaster] getName]
}

# Follow a net back through buffers to the net of the gate that drives it
proc root_net {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_buffer $driver]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Collect the buffers that fan out from a net
proc buffers_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_buffer $inst]} {
      lappend found $inst
      set found [concat $found [buffers_below [[$inst findITerm X] getNet]]]
    }
  }
  return $found
}

# Split load pins by place into groups of at most the fanout, filling all groups but one
proc split_loads {loads fanout} {
  set count [llength $loads]
  if {$count <= $fanout} {
    return [list $loads]
  }
  set xs {}
  set ys {}
  foreach load $loads {
    lassign $load pin x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $loads]
  set groups [expr {($count + $fanout - 1) / $fanout}]
  set first [expr {(($groups + 1) / 2) * $fanout}]
  return [concat [split_loads [lrange $sorted 0 [expr {$first - 1}]] $fanout] \
    [split_loads [lrange $sorted $first end] $fanout]]
}

# Build a tree on a net, level by level, with a buffer at the centre of each group of loads
proc build_load_tree {net fanout leaf_buffer trunk_buffer {name reset_tree}} {
  set block [ord::get_db_block]
  set buffer_cell $leaf_buffer
  set levels 0
  set buffers 0
  set tree_nets [list [$net getName]]
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $x $y]
      }
    }
    if {[llength $loads] <= $fanout} {
      break
    }
    foreach group [split_loads $loads $fanout] {
      set pins {}
      set sum_x 0.0
      set sum_y 0.0
      foreach load $group {
        lassign $load pin x y
        lappend pins $pin
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set location [list [ord::dbu_to_microns [expr {round($sum_x / [llength $group])}]] \
        [ord::dbu_to_microns [expr {round($sum_y / [llength $group])}]]]
      set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location $location \
        -buffer_name $name -net_name $name]
      lappend tree_nets [get_full_name [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]]
      incr buffers
    }
    set buffer_cell $trunk_buffer
    incr levels
  }
  return [list $levels $buffers $tree_nets]
}

# Find the reset nets behind their buffers, with the asynchronous pins that each reaches
proc reset_roots {} {
  set roots [dict create]
  set seen [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set iterm [$inst findITerm RESET_B]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {![dict exists $seen [$net getName]]} {
      dict set seen [$net getName] [[root_net $net] getName]
    }
    dict incr roots [dict get $seen [$net getName]]
  }
  return $roots
}
