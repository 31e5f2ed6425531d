# Design and mutant sides of an equivalence miter

set miter_here [file dirname [file normalize [info script]]]

# Build each side on one clock
# Each side reads the named RTL files from its own tree, then the extra files.
proc build_sides {label top rtl_files extra_files options} {
  set work [pwd]
  foreach side {gold gate} variable {GOLD_RTL GATE_RTL} {
    set rtl $::env($variable)
    yosys log "$label: $side from $rtl"
    design -reset
    read_verilog -lib $::miter_here/sg13g2_slgcp_1.v
    set files {}
    foreach name $rtl_files {
      lappend files $rtl/$name
    }
    foreach name $extra_files {
      lappend files $::miter_here/$name
    }
    read_slang {*}$files --top $top {*}$options
    hierarchy -top $top
    yosys proc
    flatten
    memory_map
    opt_clean
    write_json $work/$side.gated.json
    yosys log [exec python3 $::miter_here/gates_to_enables.py $work/$side.gated.json $work/$side.json]
  }
}

# Prove by induction from equal registers, every signal matched but the blacklist
# Reset clears every register of both sides, so every matched signal agrees
# after it, and the induction carries that to every later cycle.
proc prove_sides {label top blacklist_names} {
  set work [pwd]
  set blacklist [open $work/blacklist.txt w]
  foreach name $blacklist_names {
    puts $blacklist $name
  }
  close $blacklist

  design -reset
  read_json $work/gold.json
  yosys rename $top gold
  read_json $work/gate.json
  yosys rename $top gate
  async2sync
  equiv_make -blacklist $work/blacklist.txt gold gate equiv
  hierarchy -top equiv
  opt_clean
  equiv_simple -seq 4
  equiv_struct
  equiv_simple -seq 4
  equiv_induct -seq 4
  equiv_status -assert
  yosys log "$label: PASS"
}
