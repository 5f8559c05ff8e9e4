source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/stage_report.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
set_thread_count $num_threads

read_views
read_db $build/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_DIR)/constraints/llr_tile.func.sdc
set_propagated_clock [all_clocks]
set_parasitic_estimates
set_dont_use $dont_use
lassign $signal_layers(llr_tile) bottom top
set_routing_layers -signal $bottom-$top -clock [join $clock_layers(llr_tile) -]

# layer adjustments
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.20

# global route; any overflow stops the stage here
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/route_congestion.rpt -verbose

# repair on global route parasitics
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion.rpt
check_placement -verbose
estimate_parasitics -global_routing
stage_report global_route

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
set_thread_count 8
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1
set violations [drt::detailed_route_num_drvs]
write_report route_drc.txt "router violations $violations"
if {$violations} {
  error "detailed_route: $violations violations left"
}
set_thread_count $num_threads

# database and DEF before extraction, which drops the router's patches
write_db $build/5_route.odb
write_def $build/5_route.def

# extracted parasitics, read for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/5_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_route.spef
}

stage_report route
report_wire_length -summary -detailed_route > $reports/route_wire.txt
