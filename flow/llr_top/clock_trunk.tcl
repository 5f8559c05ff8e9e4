# trunk of clk: from the clk pin, an equal-length binary tree along each of the two legs of the L, west
# along the south strip to tile 0, and east to the corner and north up the east strip. The clk pin sits where
# both legs are about equally long. Each register region gets a tap buffer off the nearest leaf of the tree,
# and each tile's clock pin a buffer of its own, which is moved up the tree as far as the tile's own
# insertion delay asks. The tree builder fills in below the register taps only, and the taps are then padded
# with delay buffers so that the top's registers and the tiles' registers (through each tile's own insertion
# delay) are clocked together. With a spine padded at each tap instead, setup after the tree was -125.9 ps
# (TNS -11.9 ns) and hold in the core clock -24.2 ps at FF (top_cts_8); with this tree on the same floorplan
# -73.5 ps (TNS -6.3 ns) and +4.3 ps (top_cts_10).

# repeaters of the tree every 60 um, so that a stage's delay is mostly the buffer's, which scales with the
# corner as the pads and the tiles' own trees do
set trunk_spacing 60.0
# register regions of 120 um: registers in one region share the tree below its tap, while two regions are
# padded apart and share only the tree above them. With 60 um regions the worst path after the tree ran between two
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
# a net of the trunk is named after the buffer that drives it, with a suffix, since Verilog keeps instance
# and net names in one name space and the netlist of a buffer and a net of one name does not read
proc trunk_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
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

# length of a leg's path and the point at a distance along it
proc leg_length {corners} {
  set length 0.0
  foreach a [lrange $corners 0 end-1] b [lrange $corners 1 end] {
    set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
  }
  return $length
}
proc leg_point {corners s} {
  foreach a [lrange $corners 0 end-1] b [lrange $corners 1 end] {
    set part [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
    if {$s <= $part} {
      set f [expr {$part > 0 ? $s / $part : 0.0}]
      return [list [expr {[lindex $a 0] + $f * ([lindex $b 0] - [lindex $a 0])}] \
        [expr {[lindex $a 1] + $f * ([lindex $b 1] - [lindex $a 1])}]]
    }
    set s [expr {$s - $part}]
  }
  return [lindex $corners end]
}

# repeaters along a leg from distance s0 to s1, one each trunk spacing; returns the net at s1
proc trunk_edge {name feed corners s0 s1} {
  global trunk_spacing trunk_cell
  set stages [expr {max(0, int(ceil(abs($s1 - $s0) / $trunk_spacing)) - 1)}]
  for {set k 1} {$k <= $stages} {incr k} {
    lassign [leg_point $corners [expr {$s0 + ($s1 - $s0) * $k / ($stages + 1.0)}]] x y
    set inst [trunk_buffer ${name}_r$k $trunk_cell $x $y]
    [$inst findITerm A] connect $feed
    set feed [trunk_net ${name}_r$k]
    [$inst findITerm Y] connect $feed
  }
  return $feed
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

  # the spine's two legs as paths from the pin: west along the south strip to tile 0, and east along the
  # strip to the corner, then north up the east strip to the northernmost clock sink
  set north_end $spine_y
  foreach iterm $sinks {
    set north_end [expr {max($north_end, [lindex [iterm_location $iterm] 1])}]
  }
  set legs [dict create \
    west [list [list $pin_x $spine_y] [list $west_end $spine_y]] \
    east [list [list $pin_x $spine_y] [list $east_x $spine_y] [list $east_x $north_end]]]

  # an equal-length binary tree on each leg: the root drives the centre of the leg, each node the centres
  # of the two halves of its segment, down to leaves no longer than the tap spacing. Every leaf is reached
  # through the same length of wire and the same number of buffers, so that the leaves agree at every
  # corner; a spine padded at each tap agreed at SS only, since its wire delay does not scale with the
  # corner as the pads do (top_cts_6, hold at FF).
  set root [trunk_buffer clk_trunk_root $trunk_cell $pin_x $spine_y]
  set root_out [trunk_net clk_trunk_root]
  [$root findITerm Y] connect $root_out
  set spine [dict create]
  set ::clock_tree_nodes [dict create]
  dict for {leg corners} $legs {
    set length [leg_length $corners]
    set depth 0
    while {$length / (1 << $depth) > $tap_spacing} {
      incr depth
    }
    puts [format "clock trunk: %s leg %.1f um, %d levels, leaves of %.1f um" $leg $length [expr {$depth + 1}] [expr {$length / (1 << $depth)}]]
    # level 0 from the root at the pin
    set level_nodes [list [list 0 0.0 $root_out clk_trunk_root]]
    for {set level 0} {$level <= $depth} {incr level} {
      set next {}
      set span [expr {$length / (1 << $level)}]
      foreach parent $level_nodes {
        lassign $parent parent_index parent_s parent_net parent_name
        foreach index [expr {$level == 0 ? [list 0] : [list [expr {2 * $parent_index}] [expr {2 * $parent_index + 1}]]}] {
          set s [expr {($index + 0.5) * $span}]
          set name ${leg}_${level}_$index
          set feed [trunk_edge clk_trunk_$name $parent_net $corners $parent_s $s]
          lassign [leg_point $corners $s] x y
          set inst [trunk_buffer clk_trunk_$name $trunk_cell $x $y]
          [$inst findITerm A] connect $feed
          set net [trunk_net clk_trunk_$name]
          [$inst findITerm Y] connect $net
          dict set ::clock_tree_nodes clk_trunk_$name [list $x $y $net $parent_name $level]
          lappend next [list $index $s $net clk_trunk_$name]
          if {$level == $depth} {
            dict set spine $name [list $x $y $inst $net $net $inst]
          }
        }
      }
      set level_nodes $next
    }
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
  # the port keeps its own net, which now drives the root buffer alone: the netlist writer gives an input port
  # no assignment to a net of another name, which left the whole tree undriven (top_signoff_1)
  if {[llength [$root_net getITerms]] != 0} {
    error "build_clock_trunk: [llength [$root_net getITerms]] sinks left on $clock_port"
  }
  [$root findITerm A] connect $root_net
  global_connect
  set tree_cells 0
  foreach inst [$block getInsts] {
    if {[string match clk_trunk_* [$inst getName]]} {
      incr tree_cells
    }
  }
  puts "clock trunk: $tree_cells tree buffers, [dict size $spine] leaves, [llength $tap_nets] register taps, [llength $tile_taps] tile taps"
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

# output arrival of a buffer at SS
proc buffer_arrival {inst} {
  return [get_property [sta::find_pin [$inst getName]/Y] arrival_max_rise]
}

# each tile tap first hangs from the leaf nearest the tile. The tile's own tree delays its registers by its
# insertion, so the tap is moved up the tree to the deepest node from which its registers are reached no later
# than the latest register tap's, through repeaters every trunk spacing, first along the spine's strip to the tap's row and then along
# that row; the pads then fill the rest.
proc lift_tile_taps {tile_insertion margin} {
  global trunk_spacing
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set latest 0.0
  set tiles {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match clk_tap_* $name]} continue
    if {[string match clk_tap_u_tile_* $name]} {
      lappend tiles $inst
    } else {
      set latest [expr {max($latest, [leaf_arrival $inst $tile_insertion])}]
    }
  }
  set target [expr {$latest - $margin}]
  foreach tap $tiles {
    set arrival [leaf_arrival $tap $tile_insertion]
    if {$arrival <= $target} continue
    # the chain of buffers from the tap back to the root, and the delay of one of its stages
    set chain {}
    set net [[$tap findITerm A] getNet]
    while {$net ne "NULL"} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} break
      lappend chain $driver
      set net [[$driver findITerm A] getNet]
    }
    set steps {}
    foreach near [lrange $chain 0 end-1] far [lrange $chain 1 end] {
      lappend steps [expr {[buffer_arrival $near] - [buffer_arrival $far]}]
    }
    set stage [lindex [lsort -real $steps] [expr {[llength $steps] / 2}]]
    lassign [$tap getLocation] tx ty
    set tx [ord::dbu_to_microns $tx]
    set ty [ord::dbu_to_microns $ty]
    set leaf [lindex $chain 0]
    lassign [dict get $::clock_tree_nodes [$leaf getName]] lx ly
    set leaf_stages [expr {int(ceil((abs($tx - $lx) + abs($ty - $ly)) / $trunk_spacing))}]
    set rest [expr {$arrival - [buffer_arrival $leaf] - $stage * $leaf_stages}]
    set chosen ""
    foreach inst $chain {
      set name [$inst getName]
      if {![dict exists $::clock_tree_nodes $name]} continue
      lassign [dict get $::clock_tree_nodes $name] nx ny
      set stages [expr {int(ceil((abs($tx - $nx) + abs($ty - $ny)) / $trunk_spacing))}]
      set chosen [list $inst $nx $ny]
      if {[buffer_arrival $inst] + $stage * $stages + $rest <= $target} break
    }
    if {$chosen eq "" || [lindex $chosen 0] eq $leaf} continue
    lassign $chosen node nx ny
    set feed [trunk_edge clk_feed_[$tap getName] [[$node findITerm Y] getNet] \
      [list [list $nx $ny] [list $nx $ty] [list $tx $ty]] 0.0 [expr {abs($tx - $nx) + abs($ty - $ny)}]]
    set input [$tap findITerm A]
    $input disconnect
    $input connect $feed
    puts [format "clock taps: %s from %s, estimated %.1f ps against %.1f" [$tap getName] [$node getName] \
      [expr {[buffer_arrival $node] + $stage * int(ceil((abs($tx - $nx) + abs($ty - $ny)) / $trunk_spacing)) + $rest}] $target]
  }
  global_connect
  detailed_placement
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
