set tech [ord::get_db_tech]

# signals per tile, by the tile's pin names
set per_tile [dict create samples 0 table 0 llr 0 resolve 0 control 0 chain 0]
foreach mterm [$tile_master getMTerms] {
  set name [$mterm getName]
  switch -glob -- $name {
    sample_* { dict incr per_tile samples }
    table_* { dict incr per_tile table }
    llr_* { dict incr per_tile llr }
    map_* - entry_* { dict incr per_tile resolve }
    rst_n - scan_in* - scan_out* { dict incr per_tile control }
    stat_out_* { dict incr per_tile chain }
  }
}
dict with per_tile {}

# usable tracks per um of width, after straps and at the routing share
proc strap_loss {layer region} {
  if {![info exists ::strap($layer)] || ($layer eq "M6" && $region ne "tile")} { return 0.0 }
  set pitch [ord::dbu_to_microns [[$::tech findLayer $layer] getPitch]]
  set blocked [expr {ceil(([dict get $::strap($layer) width] + 2 * 0.072) / $pitch)}]
  return [expr {2 * $blocked * $pitch / [dict get $::strap($layer) pitch]}]
}
proc tracks_per_um {region layers} {
  set total 0.0
  foreach {layer share} $layers {
    set pitch [ord::dbu_to_microns [[$::tech findLayer $layer] getPitch]]
    set total [expr {$total + $share * (1.0 - [strap_loss $layer $region]) / $pitch}]
  }
  return [expr {$total * $::routing_share}]
}

# cell pins and rails take about half of M2 and M3 where the strips have rows
set over_tile_horizontal [tracks_per_um tile [list M6 $over_tile_share]]
set over_tile_vertical [tracks_per_um tile [list M7 $over_tile_share]]
set strip_horizontal [tracks_per_um strip {M2 0.5 M4 1.0 M6 1.0}]
set strip_vertical [tracks_per_um strip {M3 0.5 M5 1.0 M7 1.0}]

# southern leg: cut k lies in the channel east of tile k
set south_rows {}
set south_worst 0
for {set k 0} {$k < 8} {incr k} {
  set row [list \
    [expr {(11 - $k) * $samples}] $table [expr {($k + 1) * $llr}] \
    [expr {($k + 1) * $resolve}] [expr {($k + 1) * $control}]]
  set total [tcl::mathop::+ {*}$row]
  lappend south_rows [list [expr {$k < 7 ? "tile $k | tile [expr {$k + 1}]" : "tile 7 | hub"}] {*}$row $total]
  set south_worst [expr {max($south_worst, $total)}]
}
set south_capacity_tile [expr {int($tile_height * $over_tile_horizontal)}]
set south_needed [expr {max(0.0, ($south_worst - $south_capacity_tile) / $strip_horizontal)}]
set south_strip [expr {max(4 * $grid_y, ceil($south_needed / $grid_y) * $grid_y)}]

# eastern leg: cut j lies above tile j; LLRs of every tile below go north
set east_rows {}
set east_worst 0
for {set j 7} {$j < 11} {incr j} {
  set above [expr {11 - $j}]
  set row [list \
    [expr {$above * $samples}] $table [expr {($j + 1) * $llr}] \
    [expr {$above * $resolve}] [expr {$above * $control}]]
  set total [tcl::mathop::+ {*}$row]
  lappend east_rows [list [expr {$j < 8 ? "hub | tile 8" : "tile $j | tile [expr {$j + 1}]"}] {*}$row $total]
  set east_worst [expr {max($east_worst, $total)}]
}
set east_capacity_tile [expr {int($tile_width * $over_tile_vertical)}]
set hop_needed [expr {$chain / $strip_vertical}]
set east_needed [expr {max($hop_needed, ($east_worst + $chain - $east_capacity_tile) / (2 * $strip_vertical))}]
set side_strip [expr {ceil($east_needed / $grid_x) * $grid_x}]

set closes [expr {$south_strip <= $strip_limit && $side_strip <= $strip_limit}]
set south_strip [expr {min($south_strip, floor($strip_limit / $grid_y) * $grid_y)}]
set side_strip [expr {min($side_strip, floor($strip_limit / $grid_x) * $grid_x)}]

# report
set stream [open $reports/track_budget.txt w]
puts $stream "Track budget of llr_top"
puts $stream ""
puts $stream [format "The tile is %.2f um wide and %.2f um high (%s)." $tile_width $tile_height [file tail $tile_lef]]
puts $stream "Per tile it has $samples sample pins, $table table pins, $llr LLR pins, $resolve map and entry pins,"
puts $stream "$control reset and scan pins, and a chain hop of $chain pins to the next tile."
puts $stream "Tracks are counted at [expr {int($routing_share * 100)}]% of those left after the power straps. Over a tile"
puts $stream "only M6 (east-west) and M7 (north-south) are free, since the tile obstructs M1 to M5, and only"
puts $stream "[expr {int($over_tile_share * 100)}]% of them is counted: the global route keeps the rest of each bus in the strips beside"
puts $stream "the tiles' pin edges. Where the strips have rows, half of M2 and M3 is left to cell pins and rails."
puts $stream [format "That gives %.1f tracks per um over a tile and %.1f per um of strip, east-west," $over_tile_horizontal $strip_horizontal]
puts $stream [format "and %.1f and %.1f north-south." $over_tile_vertical $strip_vertical]
puts $stream ""
puts $stream "Southern leg, signals crossing each channel"
puts $stream [format "%-16s %8s %6s %6s %8s %8s %6s" cut samples table LLRs resolve control total]
foreach row $south_rows {
  puts $stream [format "%-16s %8d %6d %6d %8d %8d %6d" {*}$row]
}
puts $stream ""
puts $stream [format "The worst cut carries %d signals. M6 over the tile row gives %d tracks, so %.1f um of" $south_worst $south_capacity_tile $south_needed]
puts $stream [format "south strip (M2, M4, M6) take the rest. The south strip is %.2f um." $south_strip]
puts $stream [format "The chain hop crosses each channel straight on M4 between facing pins: %d wires against %d" $chain [expr {int($tile_height / 0.048)}]]
puts $stream "M4 tracks along the tile's edge."
puts $stream ""
puts $stream "Eastern leg, signals crossing above the hub and each tile, chain hop not included"
puts $stream [format "%-16s %8s %6s %6s %8s %8s %6s" cut samples table LLRs resolve control total]
foreach row $east_rows {
  puts $stream [format "%-16s %8d %6d %6d %8d %8d %6d" {*}$row]
}
puts $stream ""
puts $stream [format "With the chain hop the worst cut carries %d signals. M7 over the tile gives %d tracks." [expr {$east_worst + $chain}] $east_capacity_tile]
puts $stream [format "Each hop runs down one side strip, so a side strip must hold %d wires on M3, M5 and M7:" $chain]
puts $stream [format "%.1f um. The whole cut needs %.1f um a strip. Each side strip is %.2f um." $hop_needed $east_needed $side_strip]
puts $stream ""
if {$closes} {
  puts $stream [format "The budget closes within the %.0f um strip limit." $strip_limit]
} else {
  puts $stream [format "The budget does not close within the %.0f um strip limit; the strips are held at the limit," $strip_limit]
  puts $stream "and the table would have to be sent in four beats."
}
close $stream
