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
read_db $build/5_global_route.odb
set ::clock_tree_built 1
read_sdc flow/constraints/llr_top.func.sdc
set_propagated_clock [all_clocks]
set_parasitic_estimates
set_routing_layers -signal [join $signal_layers(llr_top) -] -clock [join $clock_layers(llr_top) -]

# antennas
set antenna_layers 0
foreach layer [[ord::get_db_tech] getLayers] {
  incr antenna_layers [$layer hasDefaultAntennaRule]
}
if {$antenna_layers} {
  repair_antennas -iterations 5
} else {
  puts "antennas: the technology LEF has no antenna rules, so there is nothing to repair"
}

# detailed route; the result depends on the thread count, which is pinned for that reason
set_thread_count 12
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $route_end_iter -verbose 1
set violations [drt::detailed_route_num_drvs]
write_report route_drc.txt "router violations $violations"
set_thread_count $num_threads

# database and DEF before extraction, which drops the router's patches
# violations left by the router are judged by sign-off's drc check, so the stage goes on to the GDS
write_db $build/5_route.odb
write_def $build/5_route.def
if {$violations} {
  puts "detailed_route: $violations violations left"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/5_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_route.spef
}
stage_report route
