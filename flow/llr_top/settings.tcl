source [file join [file dirname [info script]] .. common.tcl]

set design llr_top
set num_threads [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 4}]
set build [expr {[info exists ::env(TOP_BUILD)] ? $::env(TOP_BUILD) : "build/llr_top"}]
set reports $build/reports
file mkdir $reports

# floorplan rules
set channel_limit 12.0
set strip_limit 20.0
set channel 4.32
set edge_margin 2.16
set macro_halo 1.08
set target_utilization 0.58
set routing_share 0.70

# the first global route kept about half of each leg's buses on the free layer over the tiles and the
# rest in the strips beside the tiles' pin edges, and placement repair added a quarter to the cell area
set over_tile_share 0.5
set repair_growth 0.25

# placement grid steps that keep tile pins on the top's M4 and M5 tracks
set grid_x 0.432
set grid_y 2.16

# layers
set top_signal_layer M7
set top_supply_layer M9
set tile_signal_layer M5
set tile_supply_layer M5

# power grid
set rail_width 0.018
set strap(M6) {width 0.288 pitch 10.8 offset 2.7}
set strap(M7) {width 0.288 pitch 10.8 offset 2.7}
set strap(M8) {width 1.6 pitch 25.0 offset 6.0}
set strap(M9) {width 1.6 pitch 25.0 offset 6.0}
set bump_pitch 50.0
set bump_size 16.0

# tile views from the tile flow, else the stand-in
set tile_lef build/llr_tile/llr_tile.lef
if {![file exists $tile_lef]} {
  set tile_lef $build/llr_tile_standin.lef
}
set tile_liberty [dict create]
foreach {corner tag} {slow SS fast FF} {
  set view build/llr_tile/llr_tile_$tag.lib
  if {[file exists $view]} {
    dict set tile_liberty $corner $view
  }
}
