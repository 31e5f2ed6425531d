# Shared tie cells at SRAM pins

# Tell whether an instance is a tie cell
proc is_tie {inst} {
  string match sg13g2_tie* [[$inst getMaster] getName]
}

# Give each run of constant pins along a macro edge one tie cell
# Placement gives every tied pin a tie cell of its own, over a thousand at the SRAMs' bit masks.
# Neighbouring pins of one macro and one level share a tie up to the fanout limit, and their nets
# are kept whole from then on.
proc share_macro_ties {fanout} {
  set block [ord::get_db_block]
  set kept_nets {}
  set removed 0
  set macros [lsearch -all -inline -not -exact [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? $inst : ""}
  }] ""]
  foreach inst $macros {
    set tied [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal]} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![is_tie [$driver getInst]] || [llength [$net getITerms]] != 2} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      dict lappend tied [[[$driver getInst] getMaster] getName] [list $iterm $driver $x]
    }
    dict for {master pins} $tied {
      set pins [lsort -integer -index 2 $pins]
      for {set first 0} {$first < [llength $pins]} {incr first $fanout} {
        set group [lrange $pins $first [expr {$first + $fanout - 1}]]
        set shared [[lindex $group 0 1] getNet]
        foreach pin [lrange $group 1 end] {
          lassign $pin iterm driver
          set old_net [$iterm getNet]
          $iterm disconnect
          $iterm connect $shared
          odb::dbInst_destroy [$driver getInst]
          odb::dbNet_destroy $old_net
          incr removed
        }
        $shared setDoNotTouch 1
        lappend kept_nets $shared
      }
    }
  }
  puts "flow: [llength $kept_nets] tie cells serve the SRAMs' constant pins, $removed removed"
}
