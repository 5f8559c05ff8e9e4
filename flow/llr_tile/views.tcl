source $::env(FLOW_DIR)/common.tcl
set build $::env(BUILD_DIR)
set view $::env(VIEW)
set final $::env(TILE_FINAL)
set_thread_count $num_threads

# abstract: every layer that the tile uses is blocked over its whole area
if {$view eq "lef"} {
  read_db $build/$final.odb
  write_abstract_lef -bloat_occupied_layers $build/llr_tile.lef
  exit
}

# timing model of one corner, the only one in the session: with several loaded, every model takes
# the slow corner's clock-to-output
set corner [lindex [dict keys [dict filter $corner_file value $view]] 0]
if {$corner eq ""} {
  error "views: VIEW is lef or one of [dict values $corner_file], not $view"
}
foreach lib $liberty($corner) {
  read_liberty $lib
}
read_db $build/$final.odb

# the tile's constraints without input drivers, whose delay would otherwise count into every arc
set file [open $::env(FLOW_DIR)/constraints/llr_tile.func.sdc r]
set constraints [read $file]
close $file
regsub -all -line {^\s*set_driving_cell\M.*$} $constraints {} constraints
set sdc $build/views/llr_tile_$view.sdc
file mkdir [file dirname $sdc]
set file [open $sdc w]
puts $file $constraints
close $file

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $build/$final.spef
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name llr_tile_$view -cell_name llr_tile $build/llr_tile_$view.lib
