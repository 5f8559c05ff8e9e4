source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. stage_report.tcl]
set_thread_count $num_threads

suppress_message STA 1212
suppress_message STA 1111
read_views
read_lef $tile_lef
dict for {corner view} $tile_liberty {
  read_liberty -corner $corner $view
}
read_db $build/3_place.odb
set sdc flow/constraints/llr_top.func.sdc
read_sdc $sdc
set_parasitic_estimates
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers(llr_top) -] -clock [join $clock_layers(llr_top) -]
set block [ord::get_db_block]

# clk: the trunk, then trees below its register taps and behind the clock gates; pclk from the tree
# builder alone. Over the L the builder's own H-tree spread clk over 1,046 ps.
set_case_analysis 0 [get_ports {scan_en test_mode}]
source [file join [file dirname [info script]] clock_trunk.tcl]
set tree_nets [build_clock_trunk clk]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
lappend tree_nets [[[$block findBTerm pclk] getNet] getName]
clock_tree_synthesis -clk_nets [join $tree_nets " "] -root_buf $clock_buffer -buf_list $clock_buffer \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 60
estimate_parasitics -placement
puts "cells moved off the eastern tiles: [cells_to_channels]"
detailed_placement

# taps padded to one leaf arrival at SS, the tiles' through their own insertion delay
set_propagated_clock [all_clocks]
set tile_delay [tile_insertion [dict get $tile_liberty slow]]
lift_tile_taps $tile_delay 20.0
lassign [balance_clock_taps $tile_delay 3] earliest latest
puts [format "clock taps after padding: mean leaf arrival %.1f to %.1f ps" $earliest $latest]

# port budgets follow the tree
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# repair with SS for setup and FF for hold
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 10 -repair_tns 100

# hold at FF. The APB clock's hold uncertainty of 200 ps asks for about that much delay on each of its
# paths, so the kit's delay cells are allowed here and the buffer limit is raised.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 10 -max_buffer_percent 60
puts "cells moved off the eastern tiles: [cells_to_channels]"
detailed_placement
check_placement -verbose
estimate_parasitics -placement

stage_report cts
tee -file $reports/cts_latency.txt -quiet {report_clock_latency -include_internal_latency}
source [file join [file dirname [info script]] timing_report.tcl]
write_timing_report $reports/cts_trips.txt "Timing of llr_top after the clock tree, func mode, propagated clocks"
write_db $build/4_cts.odb
