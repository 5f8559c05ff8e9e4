source [file join [file dirname [info script]] settings.tcl]
set_thread_count $num_threads

suppress_message STA 1212
suppress_message STA 1111
read_views
read_lef $tile_lef
read_db $build/3_place.odb
set block [ord::get_db_block]

# global route for congestion only, with the track budget's share of each layer
set_routing_layers -signal [join $signal_layers(llr_top) -] -clock [join $clock_layers(llr_top) -]
set_global_routing_layer_adjustment [join $signal_layers(llr_top) -] [expr {1.0 - $routing_share}]
tee -file $reports/global_route.txt [list global_route -congestion_iterations 2 -allow_congestion -verbose \
  -congestion_report_file $reports/congestion.rpt]

# the budget's cuts and demand
set tile_master [[ord::get_db] findMaster llr_tile]
set tile_width [ord::dbu_to_microns [$tile_master getWidth]]
set tile_height [ord::dbu_to_microns [$tile_master getHeight]]
source [file join [file dirname [info script]] track_budget.tcl]

proc tile_box {t} {
  set box [[[ord::get_db_block] findInst u_tile_$t] getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}

# cut lines through the channels, as in the track budget
set die [$block getDieArea]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_top [ord::dbu_to_microns [$die yMax]]
set cuts {}
for {set k 0} {$k < 8} {incr k} {
  lassign [tile_box $k] x0 y0 x1 y1
  if {$k < 7} {
    set next [lindex [tile_box [expr {$k + 1}]] 0]
  } else {
    set next [expr {$x1 + $channel}]
  }
  lappend cuts [list [lindex $south_rows $k 0] x [expr {($x1 + $next) / 2}] 0.0 [expr {$y1 + $edge_margin}] [expr {[lindex $south_rows $k end] + $chain}]]
}
lassign [tile_box 8] x0 y0 x1 y1
set leg_west [expr {$x0 - $side_strip}]
for {set j 7} {$j < 11} {incr j} {
  if {$j == 7} {
    set y [expr {$y0 - $channel / 2}]
  } else {
    set y [expr {([lindex [tile_box $j] 3] + [lindex [tile_box [expr {$j + 1}]] 1]) / 2}]
  }
  lappend cuts [list [lindex $east_rows [expr {$j - 7}] 0] y $y $leg_west $die_right [expr {[lindex $east_rows [expr {$j - 7}] end] + $chain}]]
}

# nets whose global route crosses each cut
set crossings [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set crossed {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}] x0 y0 x1 y1
    set index 0
    foreach cut $cuts {
      lassign $cut label axis at from to
      if {$axis eq "x" && $x0 < $at && $x1 > $at && $y1 > $from && $y0 < $to} {
        dict set crossed $index [[$guide getLayer] getName] 1
      } elseif {$axis eq "y" && $y0 < $at && $y1 > $at && $x1 > $from && $x0 < $to} {
        dict set crossed $index [[$guide getLayer] getName] 1
      }
      incr index
    }
  }
  dict for {index layers} $crossed {
    dict incr crossings $index
    foreach layer [dict keys $layers] {
      dict incr crossings $index,$layer
    }
  }
}

set stream [open $reports/congestion.txt w]
puts $stream "Global route of llr_top after placement ([expr {int($routing_share * 100)}]% of each layer's tracks, as in the track budget)"
puts $stream ""
set log [open $reports/global_route.txt]
set table [regexp -inline {Final congestion report:.*?\nTotal[^\n]*\n} [read $log]]
close $log
puts $stream [string trimright [lindex $table 0]]
puts $stream ""

# overflow by region, from the global route's congestion markers
lassign [tile_box 0] x0 south_y0
lassign [tile_box 8] east_x0 east_y0 east_x1
set tile_boxes [lmap t {0 1 2 3 4 5 6 7 8 9 10 11} {tile_box $t}]
set regions [dict create]
set marker [open $reports/congestion.rpt]
while {[gets $marker line] >= 0} {
  if {[regexp {overflow:(\d+)} $line -> overflow]} continue
  if {![regexp {bbox = \(([\d.]+), ([\d.]+)\)} $line -> x y]} continue
  set region "channels, margins"
  foreach box $tile_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x >= $bx0 && $x < $bx1 && $y >= $by0 && $y < $by1} { set region "over the tiles" }
  }
  if {$region eq "over the tiles"} {
  } elseif {$x < $leg_west} {
    if {$y < $south_y0} { set region "south strip" }
  } elseif {$y < $east_y0} {
    set region hub
  } elseif {$x < $east_x0} {
    set region "west strip"
  } elseif {$x > $east_x1} {
    set region "east strip"
  }
  dict incr regions $region $overflow
}
close $marker
puts $stream "Overflow of the congestion markers by region"
foreach region {"south strip" hub "west strip" "east strip" "over the tiles" "channels, margins"} {
  puts $stream [format "%-16s %8d" $region [expr {[dict exists $regions $region] ? [dict get $regions $region] : 0}]]
}
puts $stream ""
puts $stream "Nets crossing each cut of the track budget, from the global route"
puts $stream [format "%-16s %8s %8s  %s" cut budget routed "routed by layer"]
set index 0
foreach cut $cuts {
  set by_layer {}
  foreach layer {M2 M3 M4 M5 M6 M7} {
    if {[dict exists $crossings $index,$layer]} {
      lappend by_layer "$layer [dict get $crossings $index,$layer]"
    }
  }
  set routed [expr {[dict exists $crossings $index] ? [dict get $crossings $index] : 0}]
  puts $stream [format "%-16s %8d %8d  %s" [lindex $cut 0] [lindex $cut end] $routed [join $by_layer {, }]]
  incr index
}
puts $stream ""
puts $stream "Both counts include the chain hop. A net counts once at a cut, also where it crosses on two layers."
close $stream
