proc write_report {name body} {
  global reports
  set file [open $reports/$name w]
  puts $file [string trimright $body]
  close $file
  puts [string trimright $body]
}

# setup at SS, hold at FF, cells and utilization of one stage
proc stage_report {stage} {
  global reports clock_buffer

  set setup_wns [sta::worst_slack -max -corner slow]
  set setup_tns [sta::total_negative_slack -max -corner slow]
  set hold_wns [sta::worst_slack -min -corner fast]
  set hold_tns [sta::total_negative_slack -min -corner fast]
  write_report ${stage}_timing.txt [format \
    "setup at SS  wns %8.1f ps  tns %10.1f ps\nhold at FF   wns %8.1f ps  tns %10.1f ps" \
    $setup_wns $setup_tns $hold_wns $hold_tns]
  report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 1 > $reports/${stage}_setup_paths.txt
  report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded \
    -digits 1 > $reports/${stage}_hold_paths.txt

  set block [ord::get_db_block]
  set counts [dict create cells 0 clock 0 taps 0 fill 0 L 0 R 0 SL 0]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master getType] eq "CORE_SPACER"} {
      dict incr counts fill
      continue
    }
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master getType] eq "CORE_WELLTAP"} {
      dict incr counts taps
      continue
    }
    dict incr counts cells
    if {$name eq $clock_buffer} {
      dict incr counts clock
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
      dict incr counts $flavour
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set cells [dict get $counts cells]
  write_report ${stage}_cells.txt [format \
    "cells         %7d (and %d taps, %d fill)\nclock buffers %7d\nLVT           %7d  %5.1f %%\nRVT           %7d  %5.1f %%\nSLVT          %7d  %5.1f %%\ncell area     %9.1f um2\ncore area     %9.1f um2\nutilization   %7.1f %%" \
    $cells [dict get $counts taps] [dict get $counts fill] [dict get $counts clock] \
    [dict get $counts L] [expr {100.0 * [dict get $counts L] / $cells}] \
    [dict get $counts R] [expr {100.0 * [dict get $counts R] / $cells}] \
    [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $cells}] \
    $area $core_area [expr {100.0 * $area / $core_area}]]
}
