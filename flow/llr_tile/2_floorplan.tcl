source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scan.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports
set_thread_count $num_threads

read_views
read_verilog $build/1_synth.v
link_design llr_tile
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# scan flops
set swapped [scan_swap $build/1_synth.wrapped.txt scan_en]
puts "scan flops: $swapped"

# core from the cell area at the starting utilization
set utilization 0.58
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core_target [expr {$cell_area / $utilization}]

# near-square, on a grid of 8 sites by 8 rows, which is also a whole number of M5 and M4 tracks
set width_step [expr {8 * $site_width}]
set height_step [expr {8 * $row_height}]
set side [expr {sqrt($core_target)}]

# of the near-square outlines on that grid, take the one whose area comes nearest the target
set best_error ""
for {set step -6} {$step <= 6} {incr step} {
  set width [expr {(round($side / $width_step) + $step) * $width_step}]
  set height [expr {max(1, round($core_target / $width / $height_step)) * $height_step}]
  set error [expr {abs($width * $height - $core_target)}]
  if {$best_error eq "" || $error < $best_error} {
    set best_error $error
    set core_width $width
    set core_height $height
  }
}

# side edges hold the chain pins and the south edge every other pin, at two tracks a pin and a quarter more for the straps
set chain_pins [llength [get_ports stat_in_*]]
set south_pins [expr {[llength [all_inputs]] + [llength [all_outputs]] - 2 * $chain_pins}]
set pin_room 1.25
set min_height [expr {ceil($pin_room * 2 * 0.048 * $chain_pins / $height_step) * $height_step}]
set min_width [expr {ceil($pin_room * 2 * 0.048 * $south_pins / $width_step) * $width_step}]
if {$core_height < $min_height} {
  set core_height $min_height
  set core_width [expr {ceil($core_target / $core_height / $width_step) * $width_step}]
}
if {$core_width < $min_width} {
  set core_width $min_width
}

# margin between core and die for the pins
set margin_x [expr {20 * $site_width}]
set margin_y [expr {4 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $tracks_script

# taps
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# static drop at sign-off: 0.56% on VDD with M3 every 5.4 um and M4 every 6.48 um, mostly along the M1 and M2
# rails between M3 straps. This grid reads 0.27% on VDD and 0.26% on VSS. Every other M3 pair sits under an M5
# pair, so V3 and V4 stack there. Both layers are centred on their tracks for the core origin of 1.08 um.
add_pdn_stripe -grid core -layer M3 -width 0.090 -spacing 0.054 -pitch 2.7 -offset 1.341
add_pdn_stripe -grid core -layer M4 -width 0.120 -spacing 0.072 -pitch 4.32 -offset 2.724
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4 -offset 1.35
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
add_pdn_connect -grid core -layers {M3 M4}
add_pdn_connect -grid core -layers {M4 M5}
pdngen

# pin tracks along one edge, clear of the straps that run into it
proc free_tracks {layer offset pitch low high} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set blocked {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
          continue
        }
        if {$layer eq "M4"} {
          lappend blocked [list [$box yMin] [$box yMax]]
        } else {
          lappend blocked [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
  set clearance [expr {round($pitch * $dbu)}]
  set tracks {}
  for {set position [expr {$offset + ceil(($low - $offset) / $pitch) * $pitch}]} {$position <= $high} {set position [expr {$position + $pitch}]} {
    set point [expr {round($position * $dbu)}]
    set free 1
    foreach range $blocked {
      if {$point > [lindex $range 0] - $clearance && $point < [lindex $range 1] + $clearance} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend tracks [format %.3f $position]
    }
  }
  return $tracks
}

# evenly spread picks from a list of tracks; an empty name keeps a gap between groups
proc spread_pins {names tracks} {
  set count [llength $names]
  set available [llength $tracks]
  if {$available < 2 * $count} {
    error "spread_pins: $count pins need two tracks each, $available tracks are free"
  }
  set picks {}
  for {set index 0} {$index < $count} {incr index} {
    lappend picks [lindex $tracks [expr {round(($index + 0.5) * $available / double($count) - 0.5)}]]
  }
  return $picks
}

proc bits {port} {
  set names {}
  foreach bit [get_ports $port] {
    lappend names [get_full_name $bit]
  }
  return [lsort -dictionary $names]
}

# chain pins, bin by bin and bit by bit, at the same height on both edges
set chain_order {}
for {set bin 0} {$bin < 16} {incr bin} {
  foreach {field width} {count 6 sum 14 sqerr 20} {
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend chain_order [list $field [expr {$bin * $width + $bit}]]
    }
  }
}
if {[llength $chain_order] != $chain_pins} {
  error "chain pins: [llength $chain_order] in the bin order, $chain_pins on the tile"
}
set core_y0 $margin_y
set core_y1 [expr {$margin_y + $core_height}]
set side_tracks [free_tracks M4 0.012 0.048 $core_y0 $core_y1]
set heights [spread_pins $chain_order $side_tracks]
foreach entry $chain_order y $heights {
  lassign $entry field bit
  place_pin -pin_name "stat_in_$field\[$bit\]" -layer M4 -location [list 0 $y] -pin_size {0.240 0.024} -force_to_die_boundary
  place_pin -pin_name "stat_out_$field\[$bit\]" -layer M4 -location [list $die_width $y] -pin_size {0.240 0.024} -force_to_die_boundary
}

# south pins, by function from west to east
set south_groups [list \
  [concat sample_valid [bits sample_data*]] \
  [concat map_valid [bits map_data*]] \
  [concat entry_valid [bits entry_state*]] \
  [concat table_load [bits table_beat*]] \
  {clk rst_n} \
  [concat llr_valid [bits llr_data*] [bits llr_decision*]] \
  [concat scan_en test_mode [bits scan_in*] [bits scan_out*]]]
set south_order {}
foreach group $south_groups {
  if {[llength $south_order]} {
    lappend south_order {} {} {}
  }
  lappend south_order {*}$group
}
set placed [expr {2 * $chain_pins}]
set south_tracks [free_tracks M5 0.012 0.048 $margin_x [expr {$margin_x + $core_width}]]
foreach name $south_order x [spread_pins $south_order $south_tracks] {
  if {$name eq ""} {
    continue
  }
  place_pin -pin_name $name -layer M5 -location [list $x 0] -pin_size {0.024 0.240} -force_to_die_boundary
  incr placed
}
if {$placed != [llength [$block getBTerms]] - 2} {
  error "pins: $placed placed of [expr {[llength [$block getBTerms]] - 2}] signal ports"
}

# record
set file [open $reports/floorplan.txt w]
puts $file [format "cell area (scan flops in)  %10.1f um2" $cell_area]
puts $file [format "core width                 %10.3f um" $core_width]
puts $file [format "core height                %10.3f um" $core_height]
puts $file [format "die width                  %10.3f um" $die_width]
puts $file [format "die height                 %10.3f um" $die_height]
puts $file [format "utilization                %10.1f %%" [expr {100 * $cell_area / ($core_width * $core_height)}]]
puts $file [format "scan flops                 %10d" $swapped]
puts $file [format "west and east pins         %10d each, M4" $chain_pins]
puts $file [format "south pins                 %10d, M5" [expr {$placed - 2 * $chain_pins}]]
close $file
puts [exec cat $reports/floorplan.txt]

write_db $build/2_floorplan.odb
