source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/stage_report.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
set_thread_count $num_threads

read_views
read_db $build/8_eco.odb
set ::clock_tree_built 1
set block [ord::get_db_block]

read_sdc $::env(FLOW_DIR)/constraints/llr_tile.func.sdc
read_sdc $::env(FLOW_DIR)/constraints/llr_tile.func_mode.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $build/8_eco.spef
}

proc flavour_of {master} {
  regexp {_(L|R|SL)$} $master -> flavour
  return $flavour
}

proc with_flavour {master flavour} {
  regsub {_(L|R|SL)$} $master _$flavour
}

proc worst {corner delay} {
  set paths [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1]
  if {![llength $paths]} {
    return 1e9
  }
  get_property [lindex $paths 0] slack
}

# last misses of the routed tile, fixed by threshold swaps alone, which keep footprint, pins and wires.
# They are judged in func with scan_en and test_mode low, setup at SS and hold at both corners. The
# shift mode's misses were on the same input paths. The margins cover the difference between this
# timer's slack and sign-off's, which was under 2 ps here.
set setup_margin 6.0
set hold_margin 4.0
set swaps [dict create]

# setup: cells on the paths within the margin go to SLVT, the launching flop too, where the fan-out of
# the cell keeps hold margin at both corners. Path objects do not survive a later timing query, so each
# search is read out before any slack is asked for, and the swaps of a round are made before the next.
proc swap_cell {inst to} {
  global swaps
  dict set swaps [$inst getName] [list [[$inst getMaster] getName] $to]
  $inst swapMaster [[ord::get_db] findMaster $to]
}

for {set round 1} {$round <= 4} {incr round} {
  set outputs {}
  foreach path [find_timing_paths -corner slow -path_delay max -slack_max $setup_margin -group_path_count 50 -endpoint_path_count 4] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && [llength [get_cells -quiet -of_objects $pin]]} {
        lappend outputs $pin
      }
    }
  }
  set count 0
  foreach pin [lsort -unique $outputs] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set master [[$inst getMaster] getName]
    if {[flavour_of $master] eq "SL" || [string match ICG* $master]} continue
    set hold_slack [get_property $pin slack_min]
    if {$hold_slack < 20.0} {
      puts "setup swap skipped: [$inst getName] has $hold_slack ps of hold"
      continue
    }
    swap_cell $inst [with_flavour $master SL]
    incr count
  }
  puts "setup round $round: $count swaps, worst setup [format %.2f [worst slow max]] ps"
  if {!$count} break
}

# hold: buffers on a short path go one flavour slower where setup through them keeps its margin
set outputs {}
set hold_swaps {}
foreach corner {slow fast} {
  foreach path [find_timing_paths -corner $corner -path_delay min -slack_max $hold_margin -group_path_count 200 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && [llength [get_cells -quiet -of_objects $pin]]} {
        lappend outputs $pin
      }
    }
  }
}
foreach pin $outputs {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set inst_name [$inst getName]
  if {[dict exists $swaps $inst_name]} continue
  set master [[$inst getMaster] getName]
  if {![string match BUF* $master] && ![string match HB* $master]} continue
  set flavour [flavour_of $master]
  if {$flavour eq "R"} continue
  if {[get_property $pin slack_max] < 40.0} continue
  lappend hold_swaps $inst [with_flavour $master [expr {$flavour eq "SL" ? "L" : "R"}]]
}
foreach {inst to} $hold_swaps {
  swap_cell $inst $to
}

# the result at both corners
dict for {inst_name change} $swaps {
  puts "threshold swap: $inst_name [join $change { -> }]"
}
puts "threshold swaps: [dict size $swaps]"
set summary {}
foreach corner {slow fast} {
  lappend summary [format "func %-5s setup %8.2f ps  hold %8.2f ps" $corner [worst $corner max] [worst $corner min]]
}
write_report swap_timing.txt [join [list "Timing of llr_tile in func after [dict size $swaps] threshold swaps, extracted parasitics of 8_eco" "" {*}$summary] \n]

# database, DEF and netlist; the wires are those of 8_eco, so its parasitics stand
write_db $build/9_swap.odb
write_def $build/9_swap.def
set physical [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    dict set physical [$master getName] 1
  }
}
write_verilog -remove_cells [dict keys $physical] $build/9_swap.v
file copy -force $build/8_eco.spef $build/9_swap.spef
stage_report swap
