source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/stage_report.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
set_thread_count $num_threads

read_views
read_db $build/7_eco.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_DIR)/constraints/llr_tile.func.sdc
set_propagated_clock [all_clocks]
set_parasitic_estimates
set_dont_use $dont_use
lassign $signal_layers(llr_tile) bottom top
set_routing_layers -signal $bottom-$top -clock [join $clock_layers(llr_tile) -]
set_global_routing_layer_adjustment $bottom-$top 0.25
foreach corner {slow fast} {
  read_spef -corner $corner $build/7_eco.spef
}
set block [ord::get_db_block]

# cells as routed, to find the nets that the repair touches
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# the misses are read as sign-off reads them, on extracted parasitics: slew in every mode, with a limit
# 30 ps inside the kit's 320 ps, and setup in functional mode, with the scan enable and test mode low
set split_cell BUFx4f_ASAP7_75t_L
set_max_transition 290 [current_design]

# nets to split: those with a load pin over the slew limit in either corner, and those whose load pin ends
# a setup miss at SS
set nets [dict create]
report_check_types -max_slew -violators > $reports/eco_slew_before.txt
set file [open $reports/eco_slew_before.txt r]
foreach line [split [read $file] \n] {
  if {[regexp {^(\S+/\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
    if {![llength $pin]} {
      error "slew ECO: no pin $pin_name"
    }
    if {[get_property $pin direction] ne "input"} continue
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net]} {
      dict set nets [get_full_name $net] $net
    }
  }
}
close $file
set_case_analysis 0 [get_ports {scan_en test_mode}]
foreach path [find_timing_paths -corner slow -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net]} {
    dict set nets [get_full_name $net] $net
  }
}
puts "nets to split: [dict size $nets]"

# each such net: the loads farther than 15 um from the driver get a buffer at their centroid
remove_fillers
global_route -start_incremental
set split 0
dict for {name sta_net} $nets {
  set net [sta::sta_to_db_net $sta_net]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set terms [$net getBTerms]
    if {![llength $terms]} continue
    set box [[lindex $terms 0] getBBox]
  } else {
    set box [$driver getBBox]
  }
  set dx [expr {([$box xMin] + [$box xMax]) / 2}]
  set dy [expr {([$box yMin] + [$box yMax]) / 2}]
  set far {}
  set sx 0
  set sy 0
  foreach pin [get_pins -of_objects $sta_net] {
    if {[get_property $pin direction] ne "input"} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {abs($x - $dx) + abs($y - $dy) < [ord::microns_to_dbu 15]} continue
    lappend far $pin
    incr sx $x
    incr sy $y
  }
  if {![llength $far]} continue
  set x [ord::dbu_to_microns [expr {$sx / [llength $far]}]]
  set y [ord::dbu_to_microns [expr {$sy / [llength $far]}]]
  insert_buffer -buffer_cell $split_cell -net $sta_net -load_pins $far \
    -location [list $x $y] -buffer_name split -net_name split_net
  incr split
}
puts "nets split: $split"

# only the new buffers move when legalizing
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $before [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
unset_case_analysis [get_ports {scan_en test_mode}]

# every net whose pins were added, resized or moved is routed again
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "nets routed again: [dict size $touched]"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# detailed route of the opened nets; the result depends on the thread count, which is pinned for that reason
set_thread_count 8
# on a routed block the router can stop at a pin that the untouched wires around it leave without an
# access point (DRT-1231); that pin's net is then opened too and the route run again
for {set attempt 1} {1} {incr attempt} {
  set route_log $reports/eco_route_$attempt.log
  set route [list detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1]
  if {![catch {tee -file $route_log $route} message]} break
  set file [open $route_log r]
  set text [read $file]
  close $file
  if {$attempt >= 4 || ![regexp {Pin (\S+)/(\S+) does not have access point} $text -> inst_name pin_name]} {
    error $message
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "detailed route: no instance $inst_name"
  }
  set net [[$inst findITerm $pin_name] getNet]
  puts "detailed route: no access to $inst_name/$pin_name, net [$net getName] is routed again"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set violations [drt::detailed_route_num_drvs]
write_report eco_drc.txt "router violations $violations"
set_thread_count $num_threads
if {$violations} {
  error "detailed_route: $violations violations left"
}

# fill and supplies again
set fillers {}
foreach cell $fill_cells {
  foreach flavour {L R SL} {
    lappend fillers [regsub {_L$} $cell _$flavour]
  }
}
filler_placement $fillers
check_placement -verbose
global_connect

# database, DEF and netlist before extraction, which drops the router's patches
write_db $build/8_eco.odb
write_def $build/8_eco.def
set physical [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    dict set physical [$master getName] 1
  }
}
write_verilog -remove_cells [dict keys $physical] $build/8_eco.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/8_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/8_eco.spef
}
stage_report eco_route
