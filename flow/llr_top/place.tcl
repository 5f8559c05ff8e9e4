source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] scan_chains.tcl]
source [file join [file dirname [info script]] .. scan.tcl]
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

# tie cells by groups of a tile's pins. Synthesis leaves one tie-low cell for the whole top, whose net
# reached 1,329 pins, 640 of them the chain inputs of each of tiles 0 and 11, with about 15 ns of slew in
# flat timing of the final top of 7e7b6de; one tie cell for each pin crowded tile 0's pin edge and left
# 1,728 units of global-route overflow (top_route_20). Here each run of 32 neighbouring pins of one tile
# gets a tie cell of its own, placed by the global placer; the few other tied pins keep the shared cell.
proc split_tie_net {group_size} {
  set block [ord::get_db_block]
  set created 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match TIE* [$master getName]]} continue
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
        set output $iterm
      }
    }
    if {$output eq ""} continue
    set pins [dict create]
    foreach iterm [[$output getNet] getITerms] {
      set tile [$iterm getInst]
      # the tiles' scan inputs are left to the scan stitching
      if {![[$tile getMaster] isBlock] || [string match scan_* [[$iterm getMTerm] getName]]} continue
      set box [$iterm getBBox]
      dict lappend pins [$tile getName] [list [expr {[$box xMin] + [$box xMax]}] [expr {[$box yMin] + [$box yMax]}] $iterm]
    }
    set output_pin [[$output getMTerm] getName]
    dict for {tile members} $pins {
      if {[llength $members] < $group_size} continue
      # along the edge: by x, then by y (lsort is stable)
      set members [lsort -integer -index 0 [lsort -integer -index 1 $members]]
      for {set first 0} {$first < [llength $members]} {incr first $group_size} {
        set name [string tolower [string range [$master getName] 0 4]]_${tile}_[expr {$first / $group_size}]
        set cell [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block ${name}_net]
        [$cell findITerm $output_pin] connect $net
        foreach member [lrange $members $first [expr {$first + $group_size - 1}]] {
          set iterm [lindex $member 2]
          $iterm disconnect
          $iterm connect $net
        }
        incr created
      }
    }
  }
  return $created
}
puts "tie cells for groups of tile pins: [split_tie_net 32]"
global_connect

# global placement of the top's own cells around the fixed tiles; bins of about 3.6 x 2.1 um, since
# the default grid, sized for the average cell, made each iteration about twenty times slower
global_placement -density $target_utilization -pad_left 1 -pad_right 1 -bin_grid_count 256 -timing_driven

# scan chains: the tiles' chains joined with the top's own flops by location, lockup latches where the clock changes
top_scan_stitch 16 scan_in scan_out $build/1_synth.wrapped.txt $tile_build/3_place.odb $reports/scan_chains.txt
puts "scan output buffers: [scan_buffer_outputs scan_out]"
read_sdc flow/constraints/llr_top.func.sdc
estimate_parasitics -placement

# repeaters of the eastern chain hops. Each hop runs about 110 um down one side strip between pins that are
# all on M4, and the global router limits a net whose pins all lie on one layer to that layer and above,
# which leaves it M5 and M7 in the strip: 640 wires against about 550 tracks. A repeater in the strip at
# the middle of each wire halves the wire and gives each half a cell pin, so that the halves may also use
# M3. The repeaters are kept through timing repair. (Repeaters beside the driving pins crowded the strip
# there, and legalization failed on 40 cells.)
set hop_cell BUFx2_ASAP7_75t_L
set die_right [[$block getDieArea] xMax]
set hop_offset [expr {([ord::dbu_to_microns $die_right] - [ord::dbu_to_microns [[[$block findInst u_tile_8] getBBox] xMax]]) / 2}]
# tile t takes its chain from tile t + 1 for t = 8 to 10; a wire that the timing-driven placement has
# already buffered has its cell pin. The strip is the one on the side of the driving pin, judged against
# the tile's centre, since a pin on the western edge of a mirrored tile lies just inside its xMin.
set hop_count 0
set hop_buffered 0
for {set t 8} {$t < 11} {incr t} {
  set tile [$block findInst u_tile_$t]
  foreach iterm [$tile getITerms] {
    if {![string match stat_in_* [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "" || ![[[$driver getInst] getMaster] isBlock]} {
      incr hop_buffered
      continue
    }
    set out [$driver getBBox]
    set in [$iterm getBBox]
    set source [[$driver getInst] getBBox]
    if {[$out xMin] + [$out xMax] < [$source xMin] + [$source xMax]} {
      set x [expr {[ord::dbu_to_microns [$source xMin]] - $hop_offset}]
    } else {
      set x [expr {[ord::dbu_to_microns [$source xMax]] + $hop_offset}]
    }
    set y [ord::dbu_to_microns [expr {([$out yMin] + [$out yMax] + [$in yMin] + [$in yMax]) / 4}]]
    insert_buffer -buffer_cell $hop_cell -net [sta::find_net [$net getName]] -location [list $x $y] \
      -buffer_name hop_$hop_count -net_name hop_net_$hop_count
    incr hop_count
  }
}
set hop_repeaters {}
foreach inst [$block getInsts] {
  if {[string match hop_* [$inst getName]]} {
    lappend hop_repeaters [$inst getName]
  }
}
puts "chain hop repeaters: [llength $hop_repeaters] inserted, $hop_buffered wires already buffered"
if {[llength $hop_repeaters] != $hop_count || $hop_count + $hop_buffered != 3 * 640} {
  error "chain hop repeaters: $hop_count inserted and $hop_buffered already buffered, against 640 wires for each of the three hops between eastern tiles"
}
set_dont_touch [get_cells $hop_repeaters]

# a cell that drives a long wire does so through a strong buffer beside it; gated clocks are left to the
# clock tree. The repeater planner spaces the
# repeaters of a net by the strength of its original driver, which behind a scan flop gives one every 50 um
# and fills the strips with repeaters; behind this buffer they come about every 150 um.
set long_wire 200
set drive_buffer BUFx12f_ASAP7_75t_L
set driven 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set box [$net getTermBBox]
  if {[$box dx] + [$box dy] < [ord::microns_to_dbu $long_wire]} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [[$driver getMaster] isBlock] || [regexp {^(TIE|ICG)} [[$driver getMaster] getName]]} continue
  lassign [$driver getLocation] x y
  insert_buffer -buffer_cell $drive_buffer -net [sta::find_net [$net getName]] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name drive -net_name driven
  incr driven
}
puts "long wires given a drive buffer: $driven"

# repair; the scan enable and test mode nets are buffered only while they are not held constant
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -max_wire_length $long_wire

# cells that global placement or the repeater planner put in the notch, before legalizing moves them out
set notch [notch_box]
set in_notch {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  lassign [$inst getLocation] x y
  if {$x > [$notch xMin] && $x < [$notch xMax] && $y > [$notch yMin] && $y < [$notch yMax]} {
    lappend in_notch [$inst getName]
  }
}
puts "cells in the notch before legalizing: [llength $in_notch] [lrange $in_notch 0 9]"
puts "cells moved off the eastern tiles: [cells_to_channels]"
detailed_placement

# the long wires are repaired once more from the legal placement
estimate_parasitics -placement
repair_design -max_wire_length $long_wire
puts "cells moved off the eastern tiles: [cells_to_channels]"
detailed_placement
set_case_analysis 0 [get_ports {scan_en test_mode}]

# setup repair at SS; the hub's update loops and dividers start from scan flops of the smallest drive
set_ideal_tile_latency
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
puts "cells moved off the eastern tiles: [cells_to_channels]"
detailed_placement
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
puts $stream [format "%-32s %8d" "synthesized cells" [dict get $netlist_cells logic]]
puts $stream [format "%-32s %8d" "added in placement" [expr {[dict get $placed logic] - [dict get $netlist_cells logic]}]]
puts $stream [format "%-32s %8d" "  of which drive buffers" $driven]
puts $stream [format "%-32s %8d" "in the notch before legalizing" [llength $in_notch]]
puts $stream [format "%-32s %8d" "taps and end caps" [dict get $placed taps]]
puts $stream [format "%-32s %8d" total [expr {[dict get $placed logic] + [dict get $placed taps]}]]
puts $stream ""
puts $stream [format "Cell area %.0f um2 in %.0f um2 of the top's own rows: utilization %.1f%%." \
  [dict get $placed area] $row_area [expr {100 * [dict get $placed area] / $row_area}]]
close $stream

# timing: setup at SS, hold at FF, ideal clocks
source [file join [file dirname [info script]] timing_report.tcl]
write_timing_report $reports/timing.txt \
  "Timing of llr_top after placement, func mode, clocks ideal with the tiles' insertion taken off their clock pins, parasitics from placement"

write_db $build/3_place.odb
