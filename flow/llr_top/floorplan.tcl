source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. scan.tcl]
set_thread_count $num_threads

suppress_message STA 1212
read_views
read_lef $tile_lef
# the black-boxed tiles keep their parameter in the netlist, which OpenSTA cannot read; read a copy without it
set stream [open $build/1_synth.v]
set netlist [regsub -all {llr_tile\s+#\(\s*\.CANDIDATES\([^)]*\)\s*\)} [read $stream] llr_tile]
close $stream
set stream [open $build/1_synth.tiles.v w]
puts -nonewline $stream $netlist
close $stream
unset netlist
read_verilog $build/1_synth.tiles.v
link_design $design
set block [ord::get_db_block]

# scan flops
puts "scan flops: [scan_swap $build/1_synth.wrapped.txt scan_en]"
set tech [ord::get_db_tech]
proc snap {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

# tiles and the top's own area
set tile_master [[ord::get_db] findMaster llr_tile]
set tile_width [ord::dbu_to_microns [$tile_master getWidth]]
set tile_height [ord::dbu_to_microns [$tile_master getHeight]]
for {set t 0} {$t < 12} {incr t} {
  set inst [$block findInst u_tile_$t]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "llr_tile"} {
    error "u_tile_$t is not an llr_tile in the netlist"
  }
}
set top_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set top_area [expr {$top_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}

# strip widths from the track budget
source [file join [file dirname [info script]] track_budget.tcl]

# southern leg
set tile_x {}
set x [snap $edge_margin $grid_x]
for {set t 0} {$t < 8} {incr t} {
  lappend tile_x $x
  set x [snap [expr {$x + $tile_width + $channel}] $grid_x]
}
set east_west_edge $x
set tile_row_y $south_strip
set south_height [snap [expr {$south_strip + $tile_height + $edge_margin}] $grid_y]

# eastern leg, hub at the corner
set east_tile_x [snap [expr {$east_west_edge + $side_strip}] $grid_x]
set east_east_edge [snap [expr {$east_tile_x + $tile_width + $side_strip}] $grid_x]
set leg_width [expr {$east_east_edge - $east_west_edge}]
set hub_area [expr {max($tile_width * $tile_height, $top_area * (1 + $repair_growth) / $target_utilization)}]
set hub_height [expr {max($south_height, [snap [expr {$hub_area / $leg_width}] $grid_y])}]
set y [snap [expr {$hub_height + $channel}] $grid_y]
for {set t 8} {$t < 12} {incr t} {
  lappend tile_x $east_tile_x
  lappend tile_y $y
  set y [snap [expr {$y + $tile_height + $repeater_channel}] $grid_y]
}

# north band for the output registers, their hold logic and the last repeaters of the trips, all below
# the LLR pins over the tile column; three flops' area a port
set flop [[ord::get_db] findMaster $flop_cell]
set flop_area [expr {[ord::dbu_to_microns [$flop getWidth]] * [ord::dbu_to_microns [$flop getHeight]]}]
set llr_ports [llength [get_ports llr_*]]
set north_band [snap [expr {$edge_margin + 3 * $llr_ports * $flop_area / $target_utilization / $tile_width}] $grid_y]
set die_top [expr {[lindex $tile_y end] + $tile_height + $north_band}]

# L-shaped die; the lane's ADC and clocking macro owns the north-west notch
set die [list 0 0 $east_east_edge 0 $east_east_edge $die_top $east_west_edge $die_top $east_west_edge $south_height 0 $south_height]
set inset [expr {4 * $row_height}]
set core [list $inset $inset \
  [expr {$east_east_edge - $inset}] $inset \
  [expr {$east_east_edge - $inset}] [expr {$die_top - $inset}] \
  [expr {$east_west_edge + $inset}] [expr {$die_top - $inset}] \
  [expr {$east_west_edge + $inset}] [expr {$south_height - $inset}] \
  $inset [expr {$south_height - $inset}]]
initialize_floorplan -die_area $die -core_area $core -site $site
source $tracks_script

# the notch lies outside the die and has no rows; the blockage keeps placement out of it as well
set notch [list 0 [ord::microns_to_dbu $south_height] [ord::microns_to_dbu $east_west_edge] [ord::microns_to_dbu $die_top]]
odb::dbBlockage_create $block {*}$notch

# tiles: R0 along the south, MY and R0 alternating up the east so that each chain hop runs down one side strip
for {set t 0} {$t < 12} {incr t} {
  if {$t < 8} {
    set location [list [lindex $tile_x $t] $tile_row_y]
    set orientation R0
  } else {
    set location [list $east_tile_x [lindex $tile_y [expr {$t - 8}]]]
    set orientation [expr {$t % 2 ? "R0" : "MY"}]
  }
  place_macro -macro_name u_tile_$t -location $location -orientation $orientation
  [$block findInst u_tile_$t] setPlacementStatus FIRM
}

# rows: none under the tiles or in the channels of the southern leg
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
proc clear_rows {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  lassign [lmap value [list $x0 $y0 $x1 $y1] {ord::microns_to_dbu $value}] x0 y0 x1 y1
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} continue
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set left [$box xMin]
    set right [$box xMax]
    set y [$box yMin]
    odb::dbRow_destroy $row
    set sites [expr {($x0 - $left) / $site_width}]
    if {$sites > 0} {
      odb::dbRow_create $block ${name}_west $site $left $y $orient HORIZONTAL $sites $site_width
    }
    set start [expr {$left + int(ceil(double($x1 - $left) / $site_width)) * $site_width}]
    set sites [expr {($right - $start) / $site_width}]
    if {$sites > 0} {
      odb::dbRow_create $block ${name}_east $site $start $y $orient HORIZONTAL $sites $site_width
    }
  }
}
for {set t 0} {$t < 7} {incr t} {
  set x0 [expr {[lindex $tile_x $t] + $tile_width}]
  clear_rows $x0 $tile_row_y [lindex $tile_x [expr {$t + 1}]] [expr {$tile_row_y + $tile_height}]
}

# the hub's corner under tile 8's south-west corner, where the west strip's foot meets the channel below the
# tile and tile 8's lowest chain-output pins start 1.3 um above its corner: the hub's cells stood there at
# about full density (3,468 cells in 24 x 10 um, top_route_10), and both routes of the top left their
# violations in it (137 of 138 in top_route_6, 58 of 60 in top_route_10). The rows there are cut, so that
# the hub's cells stay out of the 10 um east of the chain buffers' columns and the 4.3 um below the channel,
# and the router has the tracks there for the chain wires and the tile's corner. (A placement blockage
# instead left the well taps of 13 rows inside it, which the placement check rejects.)
set corner_x0 [expr {$east_tile_x - $macro_halo - 0.54}]
set corner_x1 [expr {$east_tile_x + 8.64}]
set corner_y0 [expr {$hub_height - 4.32}]
set corner_y1 [lindex $tile_y 0]
clear_rows $corner_x0 $corner_y0 $corner_x1 $corner_y1
puts [format "corner rows cut: x %.2f to %.2f, y %.2f to %.2f um" $corner_x0 $corner_x1 $corner_y0 $corner_y1]

# the foot of the west strip beside tile 8, where all 640 wires of the eastern chain descend into the hub.
# Left with rows, the strip took 2,070 of the hub's cells, 1,271 of them within 30 um above the hub, whose
# nets crowded the foot: 331 units of global-route overflow in the west strip, nearly all vertical, at y 134
# to 141 um (top_route_global_18). With the rows cut up to tile 8's top, the repeaters of the trips north to
# tiles 9 to 11 had no site for 110 um (tile 11's distribution to feed trip -108.2 ps at placement,
# top_place_28), so the cut ends 30 um above the hub.
set strip_y1 [expr {$hub_height + 30.0}]
clear_rows $east_west_edge $hub_height $east_tile_x $strip_y1
puts [format "west strip rows cut beside tile 8: x %.2f to %.2f, y %.2f to %.2f um" $east_west_edge $east_tile_x $hub_height $strip_y1]

# pins, by port name, on the tracks of their layer
proc place_edge_pins {names layer edge from to} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$edge in {south north}} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set origin [ord::dbu_to_microns $origin]
  set step [ord::dbu_to_microns $step]
  set width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
  set depth [expr {4 * $step}]
  set first [expr {int(ceil(($from - $origin) / $step))}]
  set last [expr {int(floor(($to - $origin) / $step))}]
  set spacing [expr {($last - $first) / max(1, [llength $names])}]
  if {$spacing < 2} {
    error "[llength $names] pins do not fit on $layer between $from and $to um"
  }
  set track [expr {$first + $spacing / 2}]
  foreach name $names {
    set along [expr {$origin + $track * $step}]
    switch $edge {
      south { set location [list $along [expr {$depth / 2}]]; set size [list $width $depth] }
      north { set location [list $along [expr {[ord::dbu_to_microns [$die yMax]] - $depth / 2}]]; set size [list $width $depth] }
      west { set location [list [expr {$depth / 2}] $along]; set size [list $depth $width] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    incr track $spacing
  }
  return [expr {$origin + ($track - $spacing) * $step}]
}
proc port_names {args} {
  set names {}
  foreach pattern $args {
    set found [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
    if {![llength $found]} {
      error "no port matches $pattern"
    }
    lappend names {*}$found
  }
  return $names
}

# samples enter at the west end, along the south edge below tile 0
set samples [port_names sample_valid sample_data*]
set samples_end [place_edge_pins $samples M5 south $edge_margin [expr {$edge_margin + 3 * 0.048 * [llength $samples]}]]

# LLRs leave at the north end above the eastern tile column, in tile order, so that every trip runs
# north over the tiles on M7 and leaves the side strips to the chain hops
set llr_pins {}
for {set tile 0} {$tile < 12} {incr tile} {
  if {$tile == 6} {
    lappend llr_pins llr_valid
  }
  for {set bit [expr {40 * $tile}]} {$bit < 40 * ($tile + 1)} {incr bit} {
    lappend llr_pins "llr_data\[$bit\]"
  }
  for {set bit [expr {8 * $tile}]} {$bit < 8 * ($tile + 1)} {incr bit} {
    lappend llr_pins "llr_decision\[$bit\]"
  }
}
if {[lsort $llr_pins] ne [lsort [port_names llr_*]]} {
  error "the LLR pin order does not hold every llr_* port once"
}
place_edge_pins $llr_pins M5 north $east_tile_x [expr {$east_tile_x + $tile_width}]

# APB under the middle of the hub, within 48 um. The responses stand between the request inputs that they
# decode (address and control on one side, write data on the other), because apb_pready and apb_pslverr
# are combinational from them within the 1 ns that the 4.5 ns budgets leave of the APB period.
set apb_pins [port_names pclk presetn apb_prdata* apb_paddr* apb_psel apb_penable apb_pwrite apb_pready apb_pslverr apb_pwdata*]
if {[lsort $apb_pins] ne [lsort [port_names pclk presetn apb_*]]} {
  error "the APB pin order does not hold every apb_* port once"
}
set apb_middle [expr {($east_west_edge + $east_east_edge) / 2}]
place_edge_pins $apb_pins M5 south [expr {$apb_middle - 24}] [expr {$apb_middle + 24}]

# clock entry where the wire to tile 0 and to tile 11 is equally long
proc pin_center {inst pin} {
  set box [[[ord::get_db_block] findInst $inst] findITerm $pin]
  set box [$box getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
lassign [pin_center u_tile_0 clk] west_x west_y
lassign [pin_center u_tile_11 clk] north_x north_y
set clock_x [expr {($west_x + $north_x + $north_y - $west_y) / 2}]
set test [port_names scan_in* scan_out* scan_en test_mode rst_n]
set test_span [expr {3 * 0.048 * [llength $test]}]
set clock_x [expr {min(max($clock_x, $samples_end + $test_span + $edge_margin), $east_west_edge - $edge_margin)}]
place_edge_pins clk M7 south [expr {$clock_x - 0.2}] [expr {$clock_x + 0.2}]
place_edge_pins $test M5 south [expr {$clock_x - $test_span - 1.0}] [expr {$clock_x - 1.0}]

# taps
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell

# power grid
source [file join [file dirname [info script]] pdn.tcl]

# trip and hub registers
source [file join [file dirname [info script]] place_pipeline.tcl]

# floorplan summary
set stream [open $reports/floorplan.txt w]
puts $stream [format "die: L-shaped, %.2f x %.2f um, notch %.2f x %.2f um at the north-west" \
  $east_east_edge $die_top $east_west_edge [expr {$die_top - $south_height}]]
puts $stream [format "southern leg: %.2f um high; eastern leg: %.2f um wide" $south_height $leg_width]
puts $stream [format "tile: %.2f x %.2f um; channels %.2f um in the southern leg, %.2f um in the eastern leg" $tile_width $tile_height $channel $repeater_channel]
puts $stream [format "south strip: %.2f um; side strips: %.2f um; north band: %.2f um" $south_strip $side_strip $north_band]
puts $stream [format "hub: %.2f x %.2f um for %.0f um2 of the top's own cells" $leg_width $hub_height $top_area]
puts $stream [format "clock entry: x = %.2f um on the south edge" $clock_x]
for {set t 0} {$t < 12} {incr t} {
  set inst [$block findInst u_tile_$t]
  set box [$inst getBBox]
  puts $stream [format "u_tile_%-2d %-3s %9.3f %9.3f" $t [$inst getOrient] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}
puts $stream ""
puts $stream "Registers fixed before global placement, by set (count, extent in um):"
puts $stream [join $pipeline_summary \n]
close $stream

# routing layers, kept in the database for the checks that read it
set_routing_layers -signal [join $signal_layers(llr_top) -] -clock [join $clock_layers(llr_top) -]

write_db $build/2_floorplan.odb
