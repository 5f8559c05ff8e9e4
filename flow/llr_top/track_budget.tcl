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

# usable tracks per um of width, after the straps and at each layer's share
proc strap_loss {layer region} {
  if {![info exists ::strap($layer)] || ($layer eq "M6" && $region ne "tile")} { return 0.0 }
  set pitch [ord::dbu_to_microns [[$::tech findLayer $layer] getPitch]]
  set blocked [expr {ceil(([dict get $::strap($layer) width] + 2 * 0.072) / $pitch)}]
  return [expr {2 * $blocked * $pitch / [dict get $::strap($layer) pitch]}]
}
proc tracks_per_um {region layers} {
  set total 0.0
  foreach layer $layers {
    set pitch [ord::dbu_to_microns [[$::tech findLayer $layer] getPitch]]
    set total [expr {$total + [dict get $::layer_share $layer] * (1.0 - [strap_loss $layer $region]) / $pitch}]
  }
  return $total
}
set over_tile_horizontal [tracks_per_um tile M6]
set over_tile_vertical [tracks_per_um tile M7]
set strip_horizontal [tracks_per_um strip {M2 M4 M6}]
set strip_vertical [tracks_per_um strip {M3 M5 M7}]

# the strips are held at the limit: beside the buses they hold every trip register and its repeaters
set south_strip [expr {floor($strip_limit / $grid_y) * $grid_y}]
set side_strip [expr {floor($strip_limit / $grid_x) * $grid_x}]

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
set south_capacity_strip [expr {int($south_strip * $strip_horizontal)}]
set south_capacity [expr {$south_capacity_tile + $south_capacity_strip}]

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
set east_capacity_strip [expr {int($side_strip * $strip_vertical)}]
set east_capacity [expr {$east_capacity_tile + 2 * $east_capacity_strip}]
set hop_needed [expr {$chain / $strip_vertical}]

set closes [expr {$south_worst <= $south_capacity && $east_worst + $chain <= $east_capacity && $chain <= $east_capacity_strip}]

# report
set stream [open $reports/track_budget.txt w]
puts $stream "Track budget of llr_top"
puts $stream ""
puts $stream [format "The tile is %.2f um wide and %.2f um high (%s)." $tile_width $tile_height [file tail $tile_lef]]
puts $stream "Per tile it has $samples sample pins, $table table pins, $llr LLR pins, $resolve map and entry pins,"
puts $stream "$control reset and scan pins, and a chain hop of $chain pins to the next tile."
puts $stream "Tracks are counted after the power straps, at the share of each layer that global routing may use:"
puts $stream "[join [lmap {layer share} $layer_share {format "%s %d%%" $layer [expr {int(round($share * 100))}]}] {, }]."
puts $stream "Over a tile only M6 (east-west) and M7 (north-south) are free, since the tile obstructs M1 to M5."
puts $stream [format "That gives %.1f tracks per um over a tile and %.1f per um of strip, east-west," $over_tile_horizontal $strip_horizontal]
puts $stream [format "and %.1f and %.1f north-south. The south strip is %.2f um and each side strip %.2f um," \
  $over_tile_vertical $strip_vertical $south_strip $side_strip]
puts $stream [format "the widest on the placement grid within the %.0f um limit." $strip_limit]
puts $stream ""
puts $stream "Southern leg, signals crossing each channel"
puts $stream [format "%-16s %8s %6s %6s %8s %8s %6s" cut samples table LLRs resolve control total]
foreach row $south_rows {
  puts $stream [format "%-16s %8d %6d %6d %8d %8d %6d" {*}$row]
}
puts $stream ""
puts $stream [format "The worst cut carries %d signals against %d tracks: %d on M6 over the tile row and %d in the" \
  $south_worst $south_capacity $south_capacity_tile $south_capacity_strip]
puts $stream "south strip (M2, M4, M6). A bus that ends at a tile's south pins reaches them from M6 over the tile"
puts $stream "through M7 drops, or from the strip below."
puts $stream [format "The chain hop crosses each channel straight on M4 between facing pins: %d wires against %d" $chain [expr {int($tile_height / 0.048)}]]
puts $stream "M4 tracks along the tile's edge."
puts $stream ""
puts $stream "Eastern leg, signals crossing above the hub and each tile, chain hop not included"
puts $stream [format "%-16s %8s %6s %6s %8s %8s %6s" cut samples table LLRs resolve control total]
foreach row $east_rows {
  puts $stream [format "%-16s %8d %6d %6d %8d %8d %6d" {*}$row]
}
puts $stream ""
puts $stream [format "With the chain hop the worst cut carries %d signals against %d tracks: %d on M7 over the" \
  [expr {$east_worst + $chain}] $east_capacity $east_capacity_tile]
puts $stream [format "tile and %d in each side strip (M3, M5, M7). Each hop runs down one side strip, where its %d wires" \
  $east_capacity_strip $chain]
puts $stream [format "need %.1f um of the %.2f um." $hop_needed $side_strip]
puts $stream ""
if {$closes} {
  puts $stream "The budget closes at every cut."
} else {
  puts $stream "The budget does not close at every cut."
}
close $stream
