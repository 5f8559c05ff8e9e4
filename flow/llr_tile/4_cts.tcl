source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/stage_report.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
set sdc $::env(FLOW_DIR)/constraints/llr_tile.func.sdc
set_thread_count $num_threads

read_views
read_db $build/3_place.odb
read_sdc $sdc
set_parasitic_estimates
set_dont_use $dont_use
lassign $signal_layers(llr_tile) bottom top
set_routing_layers -signal $bottom-$top -clock [join $clock_layers(llr_tile) -]

# clock tree of BUFx12f, wires estimated on M5
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 50 \
  -repair_clock_nets
estimate_parasitics -placement
detailed_placement

# every register clocked from a tree buffer, those behind the two table clock gates too
set unbuffered {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set driver [[[$inst findITerm [$pin port_name]] getNet] getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $clock_buffer} {
    lappend unbuffered [get_full_name $pin]
  }
}
if {[llength $unbuffered]} {
  error "[llength $unbuffered] register clock pins hang on no tree buffer, for example [lindex $unbuffered 0]"
}

proc tree_sinks {net} {
  global clock_buffer
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master getName] eq $clock_buffer} {
      incr count [tree_sinks [[[$iterm getInst] findITerm Y] getNet]]
    } elseif {[$master isSequential]} {
      incr count
    }
  }
  return $count
}
foreach gate [get_cells -filter "ref_name =~ ICG*"] {
  set sinks [tree_sinks [[[sta::sta_to_db_inst $gate] findITerm GCLK] getNet]]
  puts "[get_full_name $gate]: $sinks registers"
  if {$sinks == 0} {
    error "clock gate [get_full_name $gate] reaches no register through the tree"
  }
}

# port budgets follow the tree
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# repair with SS for setup and FF for hold; the hold margin covers the tile's hold at the top,
# which reads a few ps worse there than alone
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
estimate_parasitics -placement

stage_report cts
write_db $build/4_cts.odb
