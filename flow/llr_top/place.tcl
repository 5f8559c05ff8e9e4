source [file join [file dirname [info script]] settings.tcl]
set_thread_count $num_threads

suppress_message STA 1212
suppress_message STA 1111
read_views
read_lef $tile_lef
dict for {corner view} $tile_liberty {
  read_liberty -corner $corner $view
}
read_db $build/2_floorplan.odb
read_sdc flow/constraints/llr_top.func.sdc
set_parasitic_estimates
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers(llr_top) -] -clock [join $clock_layers(llr_top) -]
set block [ord::get_db_block]

# cell counts
proc count_cells {} {
  set counts [dict create logic 0 taps 0 area 0.0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    dict incr counts [expr {[$master getType] eq "CORE_WELLTAP" ? "taps" : "logic"}]
    dict set counts area [expr {[dict get $counts area] + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $counts
}
set netlist_cells [count_cells]

# global placement of the top's own cells around the fixed tiles; bins of about 3.6 x 2.1 um, since
# the default grid, sized for the average cell, made each iteration about twenty times slower
global_placement -density $target_utilization -pad_left 1 -pad_right 1 -bin_grid_count 256
estimate_parasitics -placement

# repair; the scan enable and test mode nets are buffered only while they are not held constant
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -max_wire_length 200
detailed_placement

# repeaters that the Steiner trees put in the notch land hundreds of um away after legalizing, so the
# long wires are repaired once more from the legal placement
estimate_parasitics -placement
repair_design -max_wire_length 200
detailed_placement
set_case_analysis 0 [get_ports {scan_en test_mode}]
check_placement -verbose
estimate_parasitics -placement

# cells: by unit as synthesized, then what placement added
set placed [count_cells]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
set stream [open $reports/cells.txt w]
puts $stream "Cells of llr_top's own"
puts $stream ""
puts $stream "As synthesized, by unit:"
set synthesized [open $reports/synth_cells.txt]
puts $stream [string trimright [read $synthesized]]
close $synthesized
puts $stream ""
puts $stream "After placement:"
puts $stream [format "%-24s %8d" "synthesized cells" [dict get $netlist_cells logic]]
puts $stream [format "%-24s %8d" "added by repair" [expr {[dict get $placed logic] - [dict get $netlist_cells logic]}]]
puts $stream [format "%-24s %8d" "taps and end caps" [dict get $placed taps]]
puts $stream [format "%-24s %8d" total [expr {[dict get $placed logic] + [dict get $placed taps]}]]
puts $stream ""
puts $stream [format "Cell area %.0f um2 in %.0f um2 of the top's own rows: utilization %.1f%%." \
  [dict get $placed area] $row_area [expr {100 * [dict get $placed area] / $row_area}]]
close $stream

# timing: setup at SS, hold at FF, ideal clocks
proc worst {corner side args} {
  set paths [find_timing_paths -corner $corner -path_delay $side {*}$args]
  if {![llength $paths]} {
    return "no path"
  }
  return [format "%.1f ps" [sta::time_sta_ui [[lindex $paths 0] slack]]]
}
set stream [open $reports/timing.txt w]
puts $stream "Timing of llr_top after placement, func mode, clocks ideal, parasitics from placement"
puts $stream ""
if {[dict size $tile_liberty]} {
  puts $stream "The tiles are timed by their Liberty views: [dict values $tile_liberty]."
} else {
  puts $stream "The tiles have no Liberty view yet, so no path into or out of a tile is timed."
}
puts $stream ""
puts $stream [format "setup at SS: WNS %.1f ps, TNS %.1f ps" \
  [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max]]
puts $stream [format "hold at FF: worst %.1f ps, TNS %.1f ps" \
  [sta::worst_slack -corner fast -min] [sta::total_negative_slack -corner fast -min]]
puts $stream ""
puts $stream "Worst setup slack at SS on the trips across the L"
set trips [list \
  "samples, west end to the tiles" u_ingress.* u_ingress.* \
  "LLRs, tiles to the north end" u_egress.* u_egress.* \
  "branch resolution in the hub" u_resolve.* u_resolve.* \
  "table derivation to the broadcast registers" u_derive.* u_broadcast.* \
  "hub to the APB snapshot" u_stats.shadow_* u_apb.snap_* \
]
foreach {label from to} $trips {
  puts $stream [format "  %-48s %s" $label [worst slow max -from [get_cells $from] -to [get_cells $to]]]
}
if {[dict size $tile_liberty]} {
  puts $stream [format "  %-48s %s" "tiles to the hub" [worst slow max -from [get_cells u_tile_*] -to [get_cells {u_resolve.* u_stats.*}]]]
  puts $stream [format "  %-48s %s" "hub to the tiles" [worst slow max -from [get_cells {u_resolve.* u_broadcast.*}] -to [get_cells u_tile_*]]]
}
puts $stream ""
close $stream
report_checks -corner slow -path_delay max -group_path_count 3 >> $reports/timing.txt
report_checks -corner fast -path_delay min -group_path_count 3 >> $reports/timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/timing.txt

write_db $build/3_place.odb
