# trunk of clk: a spine of buffers from the clk pin west along the south strip to tile 0, and east to the
# corner and north up the east strip to tile 11. The clk pin sits where both legs are equally long. Each
# register region gets a tap buffer off the nearest spine point, and each tile's clock pin a buffer of its
# own. The tree builder fills in below the register taps only, and the taps are then padded with delay
# buffers so that the top's registers and the tiles' registers (through each tile's own insertion delay)
# are clocked together.

set trunk_spacing 120.0
# register regions of 120 um: registers in one region share the tree below its tap, while two regions are
# padded apart and share only the spine. With 60 um regions the worst path after the tree ran between two
# registers of the hub's first divider in neighbouring regions, clocked through 27 and 22 pad stages
# (top_cts_6); with 120 um regions setup TNS after the tree was -11.9 ns against -28.4 ns (top_cts_8, on
# the placement with the distribution registers halfway).
set tap_spacing 120.0
set trunk_cell BUFx24_ASAP7_75t_L
set tap_cell BUFx12f_ASAP7_75t_L
set pad_cell BUFx2_ASAP7_75t_L
set lead_pad_cell BUFx6f_ASAP7_75t_L

proc trunk_um {value} {
  return [ord::microns_to_dbu $value]
}

proc trunk_buffer {name cell x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set inst [odb::dbInst_create $block $master $name]
  set core [$block getCoreArea]
  set px [expr {min(max([trunk_um $x], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set py [expr {min(max([trunk_um $y], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $px $py
  $inst setPlacementStatus PLACED
  return $inst
}

# a clock net, so that the estimates take the clock wire model and routing the clock layers
proc trunk_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc clock_sink_pins {net} {
  return [$net getITerms]
}

proc iterm_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc build_clock_trunk {clock_port} {
  global trunk_spacing tap_spacing trunk_cell tap_cell
  set block [ord::get_db_block]
  set port [$block findBTerm $clock_port]
  set root_net [$port getNet]
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set pin_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set die [$block getDieArea]
  set die_right [ord::dbu_to_microns [$die xMax]]
  set die_top [ord::dbu_to_microns [$die yMax]]
  set tile_0 [[$block findInst u_tile_0] getBBox]
  set tile_8 [[$block findInst u_tile_8] getBBox]
  set spine_y [expr {[ord::dbu_to_microns [$tile_0 yMin]] / 2}]
  set east_x [expr {([ord::dbu_to_microns [$tile_8 xMax]] + $die_right) / 2}]
  set west_end [ord::dbu_to_microns [$tile_0 xMin]]

  # sinks before any change
  set sinks [clock_sink_pins $root_net]
  set tile_sinks {}
  set register_sinks {}
  foreach iterm $sinks {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend tile_sinks $iterm
    } else {
      lappend register_sinks $iterm
    }
  }

  # spine points: the root at the pin, then west and east, then north
  set points [list [list root $pin_x $spine_y ""]]
  set index 0
  for {set x [expr {$pin_x - $trunk_spacing}]} {$x > $west_end} {set x [expr {$x - $trunk_spacing}]} {
    lappend points [list west_$index $x $spine_y [lindex $points end 0]]
    incr index
  }
  set previous root
  set index 0
  for {set x [expr {$pin_x + $trunk_spacing}]} {$x < $east_x} {set x [expr {$x + $trunk_spacing}]} {
    lappend points [list east_$index $x $spine_y $previous]
    set previous east_$index
    incr index
  }
  lappend points [list east_$index $east_x $spine_y $previous]
  set previous east_$index
  set index 0
  for {set y [expr {$spine_y + $trunk_spacing}]} {$y < $die_top} {set y [expr {$y + $trunk_spacing}]} {
    lappend points [list north_$index $east_x $y $previous]
    set previous north_$index
    incr index
  }

  # at each point a spine buffer drives on to the next points only, and a branch buffer beside it drives
  # the taps, so that the taps' wires do not load the spine
  $port disconnect
  set pin_net [trunk_net clk_pin]
  $port connect $pin_net
  set spine [dict create]
  foreach point $points {
    lassign $point name x y parent
    set inst [trunk_buffer clk_trunk_$name $trunk_cell $x $y]
    set net [trunk_net clk_trunk_$name]
    [$inst findITerm Y] connect $net
    set branch [trunk_buffer clk_branch_$name $trunk_cell $x $y]
    set branch_net [trunk_net clk_branch_$name]
    [$branch findITerm Y] connect $branch_net
    dict set spine $name [list $x $y $inst $branch_net $net $branch]
  }
  foreach point $points {
    lassign $point name x y parent
    lassign [dict get $spine $name] x y inst branch_net net branch
    set feed [expr {$parent eq "" ? $pin_net : [lindex [dict get $spine $parent] 4]}]
    [$inst findITerm A] connect $feed
    [$branch findITerm A] connect $feed
  }

  # register regions on a grid of the tap spacing; each gets a tap buffer at the centre of its sinks. Clock
  # gates get taps of their own, since the tree behind a gate comes later than a plain register's, and
  # padding can then balance the two apart.
  set regions [dict create]
  foreach iterm $register_sinks {
    lassign [iterm_location $iterm] x y
    set key [expr {int($x / $tap_spacing)}],[expr {int($y / $tap_spacing)}]
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      append key ,gated
    }
    dict lappend regions $key $iterm
  }
  set taps {}
  dict for {key members} $regions {
    set sx 0.0
    set sy 0.0
    foreach iterm $members {
      lassign [iterm_location $iterm] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set cx [expr {$sx / [llength $members]}]
    set cy [expr {$sy / [llength $members]}]
    lappend taps [list [string map {, _} $key] $cx $cy $members register]
  }
  foreach iterm $tile_sinks {
    lassign [iterm_location $iterm] x y
    set box [$iterm getBBox]
    set px [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set py [ord::dbu_to_microns [$box yMin]]
    lappend taps [list [[$iterm getInst] getName] $px [expr {$py - 2.0}] [list $iterm] tile]
  }

  set tap_nets {}
  set tile_taps {}
  foreach tap $taps {
    lassign $tap name x y members kind
    set best ""
    set best_distance 1e9
    dict for {point entry} $spine {
      lassign $entry px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$distance < $best_distance} {
        set best $point
        set best_distance $distance
      }
    }
    set inst [trunk_buffer clk_tap_$name $tap_cell $x $y]
    set net [trunk_net clk_tap_$name]
    [$inst findITerm A] connect [lindex [dict get $spine $best] 3]
    [$inst findITerm Y] connect $net
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $net
    }
    if {$kind eq "tile"} {
      lappend tile_taps $inst
    } else {
      lappend tap_nets [$net getName]
    }
  }
  if {[llength [$root_net getITerms]] != 0} {
    error "build_clock_trunk: [llength [$root_net getITerms]] sinks left on $clock_port"
  }
  odb::dbNet_destroy $root_net
  global_connect
  puts "clock trunk: [dict size $spine] spine buffers, [llength $tap_nets] register taps, [llength $tile_taps] tile taps"
  return $tap_nets
}

# mean latest arrival at the registers below a tap buffer, through clock gates and the tree builder's buffers
proc tap_leaf_pins {inst} {
  set leaves {}
  set queue [list [[$inst findITerm Y] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[$master isBlock]} {
        lappend leaves $iterm
      } elseif {[regexp {^(BUF|INV|ICG|CKINV)} [$master getName]]} {
        foreach out [$load getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend leaves $iterm
      }
    }
  }
  return $leaves
}

proc leaf_arrival {inst tile_insertion} {
  set total 0.0
  set count 0
  foreach iterm [tap_leaf_pins $inst] {
    set arrival [get_property [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set arrival [expr {$arrival + $tile_insertion}]
    }
    set total [expr {$total + $arrival}]
    incr count
  }
  if {$count == 0} {
    error "leaf_arrival: no registers below [$inst getName]"
  }
  return [expr {$total / $count}]
}

# pads every tap but the latest with delay buffers ahead of it, from the slow corner's arrivals. The first
# round fills 80% of each lag at an assumed 18 ps a stage; later rounds take the stage delay that the
# previous round gave, and only add.
proc balance_clock_taps {tile_insertion rounds} {
  global pad_cell lead_pad_cell
  set block [ord::get_db_block]
  set taps {}
  foreach inst [$block getInsts] {
    if {[string match clk_tap_* [$inst getName]]} {
      lappend taps $inst
    }
  }
  set master [[ord::get_db] findMaster $pad_cell]
  set lead_master [[ord::get_db] findMaster $lead_pad_cell]
  set stage_delay 18.0
  set fill 0.8
  set previous [dict create]
  set padded [dict create]
  for {set round 0} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set arrivals [dict create]
    foreach inst $taps {
      dict set arrivals [$inst getName] [leaf_arrival $inst $tile_insertion]
    }
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
    set ratios {}
    dict for {name stages} $padded {
      lappend ratios [expr {([dict get $arrivals $name] - [dict get $previous $name]) / $stages}]
    }
    if {[llength $ratios]} {
      set stage_delay [lindex [lsort -real $ratios] [expr {[llength $ratios] / 2}]]
      set fill 1.0
    }
    puts [format "clock taps, round %d: mean leaf arrival %.1f to %.1f ps, %.1f ps a pad stage" $round $earliest $latest $stage_delay]
    if {$round == $rounds} break

    set previous $arrivals
    set padded [dict create]
    foreach inst $taps {
      set lag [expr {$latest - [dict get $arrivals [$inst getName]]}]
      set stages [expr {int(round($fill * $lag / $stage_delay))}]
      if {$stages < 1} continue
      lassign [$inst getLocation] x y
      set input [$inst findITerm A]
      set feed [$input getNet]
      for {set k 0} {$k < $stages} {incr k} {
        # the first pad of a tap stands at its branch buffer and drives the long wire to the tap; a small
        # pad at the far end of that wire took up to 182 ps from its slow input
        set location [list $x $y]
        set cell $master
        if {$round == 0 && $k == 0} {
          set cell $lead_master
          foreach iterm [$feed getITerms] {
            if {[$iterm isOutputSignal]} {
              set location [[$iterm getInst] getLocation]
            }
          }
        }
        set pad [odb::dbInst_create $block $cell [$inst getName]_pad_${round}_$k]
        set net [trunk_net [$inst getName]_pad_${round}_$k]
        [$pad findITerm A] connect $feed
        [$pad findITerm Y] connect $net
        $pad setLocation {*}$location
        $pad setPlacementStatus PLACED
        set feed $net
      }
      $input disconnect
      $input connect $feed
      dict set padded [$inst getName] $stages
    }
    global_connect
    detailed_placement
    puts "clock taps, round $round: [tcl::mathop::+ 0 {*}[dict values $padded]] pad buffers on [dict size $padded] taps"
    if {[dict size $padded] == 0} break
  }
  return [list $earliest $latest]
}
