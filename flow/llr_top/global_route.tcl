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
read_db $build/4_cts.odb
set ::clock_tree_built 1
read_sdc flow/constraints/llr_top.func.sdc
set_propagated_clock [all_clocks]
set_parasitic_estimates
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers(llr_top) -] -clock [join $clock_layers(llr_top) -]

source [file join [file dirname [info script]] route_layers.tcl]

# global route. The trips across the L came out at about 110 ps a repeater stage on M2 and M4 at the
# placement's global route, so the most critical tenth of the nets is assigned to the upper layers first.
# Thirty rounds left 27 units of overflow, none more than one track over, and took about two hours, most
# of them in the last rounds, so the stage takes ten rounds and leaves up to 1,000 units to the detailed
# router; more than that stops the stage.
# The tree builder gives the root net of each tree a non-default rule (double spacing). With congestion
# allowed, the global router takes such a rule off one net at a time (GRT-0273) and starts its rounds
# again after each, which kept it in global routing for over 80 minutes (top_route_b, top_route_2). The
# rules are taken off every net first, so the clock routes at the signal rule.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "non-default rules taken off $ndr_nets nets"
pin_access
set global_log $reports/route_global.log
# The router assigns the critical nets' layers with their resistance in view: without it, seven of the nine
# repeater stages of the hub's entry valid trip to tile 0, each about 110 um, ran mostly on M2, and setup
# on this stage's parasitics was -307.1 ps with TNS -34.0 ns (top_route_9); with it, on the same clock-tree
# database, -237.7 ps with TNS -22.2 ns, and 515 units of overflow against 517 (top_route_11, a trial).
tee -file $global_log [list global_route -congestion_iterations 10 -critical_nets_percentage 10 -resistance_aware -allow_congestion \
  -congestion_report_file $reports/route_congestion.rpt -verbose]
set file [open $global_log r]
set text [read $file]
close $file
set overflow ""
foreach {match value} [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $text] {
  set overflow $value
}
if {$overflow eq ""} {
  error "global route: no congestion report in $global_log"
}
puts "global route: $overflow units of overflow"
if {$overflow > 1000} {
  error "global route: $overflow units of overflow, more than the detailed router is left"
}

# repair on global-route parasitics: slews and capacitances only. Setup repair on these parasitics ran for
# over an hour at this size without reaching its first progress line (top_route_4), one incremental global
# route after each move, so setup and hold stay as the clock-tree stage repaired them.
estimate_parasitics -global_routing
repair_design -slew_margin 10
global_route -start_incremental
puts "cells moved off the eastern tiles: [cells_to_channels]"
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $reports/route_congestion.rpt
check_placement -verbose
estimate_parasitics -global_routing
stage_report global_route
write_db $build/5_global_route.odb
