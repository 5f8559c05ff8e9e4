add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails in the top's rows, M7 straps, and an M8 and M9 mesh that stands for the chip's grid
define_pdn_grid -name top -voltage_domains CORE -pins $top_supply_layer
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
foreach layer {M7 M8 M9} {
  dict with strap($layer) {
    add_pdn_stripe -grid top -layer $layer -width $width -pitch $pitch -offset $offset
  }
}
add_pdn_connect -grid top -layers {M1 M2}

# the rails reach M7 through stacked vias, which an M6 strap beside a rail would block
add_pdn_connect -grid top -layers {M2 M7}

# cut pitches that the deck accepts; pdngen's default via arrays break the cut spacing above M6
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# M6 straps over each tile join its M5 supply pins to the M7 straps
define_pdn_grid -name tiles -macro -cells llr_tile -voltage_domains CORE -halo {0 0 0 0}
dict with strap(M6) {
  add_pdn_stripe -grid tiles -layer M6 -width $width -pitch $pitch -offset $offset
}
add_pdn_connect -grid tiles -layers {M5 M6}

# V6 cuts 45 nm apart, where pdngen would put them 34 nm apart
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.08 0.08}

pdngen

# supply sources for sign-off: points along the M9 straps under each bump
proc strap_centers {net layer} {
  set centers {}
  foreach wire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
      lappend centers [list \
        [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
  return [lsort -real -index 0 $centers]
}
set stream [open $reports/power_grid.txt w]
puts $stream "Power grid of llr_top"
puts $stream ""
puts $stream "The top's rows have M1 and M2 rails ($rail_width um), which join the M7 straps through stacked vias."
puts $stream "M6 straps run only over the tiles, where they join the tiles' M5 supply pins to M7, so that no M6"
puts $stream "strap blocks the stacked vias of a rail beside it. M8 and M9 form a mesh that stands for the chip's grid."
puts $stream ""
puts $stream [format "%-6s %8s %16s %10s" layer width "pitch (VDD, VSS)" offset]
foreach layer {M6 M7 M8 M9} {
  puts $stream [format "%-6s %8.3f %16.2f %10.2f" $layer {*}[dict values $strap($layer)]]
}
puts $stream ""
puts $stream "Via cut pitches: M6 to M7 and M7 to M8 0.08 um, M8 to M9 0.114 um."
puts $stream "The flow's own drop analysis needs set_layer_rc on M8 and M9 (the extraction rules' 8.4e-3 and 8.9e-3)."
puts $stream ""
puts $stream [format "The bumps are assumed on a %.0f um pitch for each rail, VDD and VSS offset by half a pitch," $bump_pitch]
puts $stream [format "each %.0f um wide. Sources lie on the M9 straps of the bump's net under it, every 4 um:" $bump_size]
puts $stream "the drop limit of the top, 2.5%, is measured from these points."
puts $stream ""
set die_box [$block getDieArea]
foreach net {VDD VSS} shift {0.0 0.5} {
  set points {}
  set straps [strap_centers $net M9]
  set columns [lsort -real -unique [lmap segment $straps {lindex $segment 0}]]
  set bump_columns [lmap {odd even} $columns {expr {$net eq "VDD" ? $odd : $even}}]
  foreach segment $straps {
    lassign $segment x y0 y1
    if {$x ni $bump_columns} continue
    for {set bump_y [expr {$bump_pitch * (0.5 + $shift)}]} {$bump_y < [ord::dbu_to_microns [$die_box yMax]]} {set bump_y [expr {$bump_y + $bump_pitch}]} {
      for {set y [expr {$bump_y - $bump_size / 2}]} {$y <= $bump_y + $bump_size / 2} {set y [expr {$y + 4.0}]} {
        if {$y > $y0 && $y < $y1} {
          lappend points [format {["M9", %.3f, %.3f]} $x $y]
        }
      }
    }
  }
  puts $stream "$net: [llength $points] source points"
  puts $stream "sources.$net = \[[join $points {, }]\]"
  puts $stream ""
}
close $stream
