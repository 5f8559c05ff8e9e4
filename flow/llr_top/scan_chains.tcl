set scan_lockup_cell DLLx1_ASAP7_75t_R
set scan_stripe 10.0

# clock port behind a clock pin, through buffers and clock gates. Each net is traced once, since a clock net
# has thousands of pins.
proc scan_clock_root {iterm} {
  global scan_clock_roots
  set net [$iterm getNet]
  if {$net ne "NULL" && [info exists scan_clock_roots([$net getName])]} {
    return $scan_clock_roots([$net getName])
  }
  set first $net
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      set scan_clock_roots([$first getName]) [[lindex $bterms 0] getName]
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  error "scan_clock_root: no clock port behind [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# position along the tile centres and across them, in um
proc scan_path_position {path x y} {
  set best ""
  set start 0.0
  set last [expr {[llength $path] - 2}]
  for {set i 0} {$i <= $last} {incr i} {
    lassign [lindex $path $i] x0 y0
    lassign [lindex $path [expr {$i + 1}]] x1 y1
    set length [expr {hypot($x1 - $x0, $y1 - $y0)}]
    set t [expr {(($x - $x0) * ($x1 - $x0) + ($y - $y0) * ($y1 - $y0)) / ($length * $length)}]
    if {$i > 0} { set t [expr {max($t, 0.0)}] }
    if {$i < $last} { set t [expr {min($t, 1.0)}] }
    set across [expr {(($x1 - $x0) * ($y - $y0) - ($y1 - $y0) * ($x - $x0)) / $length}]
    set distance [expr {hypot($x - $x0 - $t * ($x1 - $x0), $y - $y0 - $t * ($y1 - $y0))}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance [expr {$start + $t * $length}] $across]
    }
    set start [expr {$start + $length}]
  }
  return [lrange $best 1 2]
}

# serpentine order in stripes across the path, starting at the end nearest the reference
proc scan_path_order {entries reference} {
  global scan_stripe
  set keyed {}
  foreach entry $entries {
    lassign $entry inst along across
    set stripe [expr {int(floor($along / $scan_stripe))}]
    lappend keyed [list $inst $stripe [expr {$stripe % 2 ? -$across : $across}] $along]
  }
  set keyed [lsort -integer -index 1 [lsort -real -index 2 $keyed]]
  if {[llength $keyed] > 1 && abs([lindex $keyed end 3] - $reference) < abs([lindex $keyed 0 3] - $reference)} {
    set keyed [lreverse $keyed]
  }
  return [lmap entry $keyed {lindex $entry 0}]
}

# unloaded tie cell and net removed
proc scan_release_tie {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} return
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [string match TIE* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    odb::dbInst_destroy [[lindex $iterms 0] getInst]
    set iterms {}
  }
  if {![llength $iterms]} {
    odb::dbNet_destroy $net
  }
}

# nearest row point, as the channels between tiles have no rows
proc scan_row_point {x y width} {
  set best ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set row_x [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
    set row_y [$box yMin]
    set distance [expr {abs($row_x - $x) + abs($row_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $row_x $row_y]
    }
  }
  return [lrange $best 1 2]
}

proc scan_output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# the lockup latch is clocked by the source and open while that clock is low. The sink then takes the bit that
# the source launched half a period before, whatever the skew between their clocks.
proc scan_lockup {name data clock location} {
  global scan_lockup_cell
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster $scan_lockup_cell] $name]
  set output [odb::dbNet_create $block ${name}_q]
  [$latch findITerm D] connect $data
  [$latch findITerm CLK] connect $clock
  [$latch findITerm Q] connect $output
  $latch setLocation {*}$location
  $latch setPlacementStatus PLACED
  return $output
}

# tile chain lengths from the tile's own database
proc tile_chain_lengths {database chains} {
  if {![file exists $database]} {
    error "tile_chain_lengths: no tile database $database"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $database
  set block [[$db getChip] getBlock]
  set limit [llength [$block getInsts]]
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set end ""
    while {$end eq "" && $length <= $limit} {
      set next ""
      set queue [list $net]
      while {$next eq "" && [llength $queue]} {
        set queue [lassign $queue net]
        foreach bterm [$net getBTerms] {
          if {[string match scan_out* [$bterm getName]]} {
            set end [$bterm getName]
          }
        }
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          set pin [[$iterm getMTerm] getName]
          if {[string match SDF* $master] && $pin eq "SI"} {
            set next $inst
          } elseif {[regexp {^(BUF|INV|HB)} $master] && $pin eq "A"} {
            lappend queue [[$inst findITerm Y] getNet]
          }
        }
      }
      if {$end ne ""} break
      if {$next eq ""} {
        error "tile_chain_lengths: chain $chain of $database stops after $length flops"
      }
      incr length
      set net [[$next findITerm QN] getNet]
    }
    if {$end ne "scan_out\[$chain\]"} {
      error "tile_chain_lengths: chain $chain of $database ends on $end"
    }
    lappend lengths $length
  }
  odb::dbDatabase_destroy $db
  return $lengths
}

# Each chain holds an equal share of the tiles' chains in tile order and is filled up to an equal length with
# the top's flops in their order along the L. Flops on the tiles' clock come first, then the tiles, then flops
# on other clocks. A lockup latch goes wherever the clock changes, and each tile counts as a clock of its own.
proc top_scan_stitch {chains scan_in scan_out wrapped_file tile_database report} {
  set block [ord::get_db_block]

  # tiles in chain order
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {^u_tile_(\d+)$} [$inst getName] -> index]} {
      lappend tiles [list $index $inst]
    }
  }
  set tiles [lmap entry [lsort -integer -index 0 $tiles] {lindex $entry 1}]
  if {[llength $tiles] < 2} {
    error "top_scan_stitch: [llength $tiles] tiles found"
  }
  set tile_chains 0
  while {[[lindex $tiles 0] findITerm "scan_in\[$tile_chains\]"] ne "NULL"} {
    incr tile_chains
  }
  set tile_lengths [tile_chain_lengths $tile_database $tile_chains]
  set tile_clock [scan_clock_root [[lindex $tiles 0] findITerm clk]]

  set path {}
  foreach tile $tiles {
    set box [$tile getBBox]
    lappend path [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  set tile_along {}
  foreach centre $path {
    lappend tile_along [lindex [scan_path_position $path {*}$centre] 0]
  }

  # top scan flops along the L
  set file [open $wrapped_file r]
  set wrapped [lmap name [split [string trim [read $file]] \n] {string map {\\ {}} $name}]
  close $file
  set flops {}
  set wrapped_insts {}
  foreach inst [$block getInsts] {
    set is_wrapped [expr {[lsearch -exact $wrapped [string map {\\ {}} [$inst getName]]] >= 0}]
    if {$is_wrapped} {
      lappend wrapped_insts $inst
    }
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {$is_wrapped} {
      error "top_scan_stitch: [$inst getName] is a wrapped cell"
    }
    set box [$inst getBBox]
    set position [scan_path_position $path \
      [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    lappend flops [list $inst {*}$position [scan_clock_root [$inst findITerm CLK]]]
  }
  set flops [lsort -real -index 1 $flops]

  # balanced plan
  set segments {}
  foreach tile $tiles along $tile_along {
    for {set k 0} {$k < $tile_chains} {incr k} {
      lappend segments [list $tile $k [lindex $tile_lengths $k] $along]
    }
  }
  set total [expr {[llength $flops] + [llength $tiles] * [tcl::mathop::+ {*}$tile_lengths]}]
  set plan {}
  set next_flop 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * [llength $segments] / $chains}]
    set last [expr {($chain + 1) * [llength $segments] / $chains - 1}]
    set chain_segments [lrange $segments $first $last]
    set target [expr {$total / $chains + ($chain < $total % $chains)}]
    set fill [expr {$target - [tcl::mathop::+ 0 {*}[lmap segment $chain_segments {lindex $segment 2}]]}]
    if {$fill < 0} {
      error "top_scan_stitch: the tiles' chains alone exceed $target flops in chain $chain"
    }
    set chain_flops [lrange $flops $next_flop [expr {$next_flop + $fill - 1}]]
    incr next_flop $fill
    lappend plan [list $chain_segments $chain_flops]
  }
  if {$next_flop != [llength $flops]} {
    error "top_scan_stitch: [expr {[llength $flops] - $next_flop}] top flops left over"
  }

  # stitching
  set lockup_master [[ord::get_db] findMaster $::scan_lockup_cell]
  set lockups 0
  set lines {}
  set summary {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    lassign [lindex $plan $chain] chain_segments chain_flops
    set port [$block findBTerm "$scan_in\[$chain\]"]
    set net [$port getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "$scan_in\[$chain\]"]
      $port connect $net
    }
    set domain ""
    set clock NULL
    set chain_lockups 0
    set length 0
    set steps [list [$port getName]]

    # groups in chain order
    set groups {}
    set before {}
    set after [dict create]
    foreach flop $chain_flops {
      if {[lindex $flop 3] eq $tile_clock} {
        lappend before $flop
      } else {
        dict lappend after [lindex $flop 3] $flop
      }
    }
    if {[llength $before]} {
      lappend groups [list flops $tile_clock [scan_path_order $before [lindex $chain_segments 0 3]]]
    }
    foreach segment $chain_segments {
      lappend groups [list tile $segment]
    }
    foreach root [lsort [dict keys $after]] {
      lappend groups [list flops $root [scan_path_order [dict get $after $root] [lindex $chain_segments end 3]]]
    }

    foreach group $groups {
      if {[lindex $group 0] eq "tile"} {
        lassign [lindex $group 1] tile k segment_length
        set sink [$tile findITerm "scan_in\[$k\]"]
        if {$domain ne ""} {
          set pin_box [$sink getBBox]
          set location [scan_row_point [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] \
            [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}] [$lockup_master getWidth]]
          set name scan_lockup_${chain}_$chain_lockups
          set net [scan_lockup $name $net $clock $location]
          lappend steps "$name ([scan_clock_root [[$block findInst $name] findITerm CLK]])"
          incr chain_lockups
        }
        set tie [$sink getNet]
        $sink disconnect
        scan_release_tie $tie
        $sink connect $net
        set net [scan_output_net [$tile findITerm "scan_out\[$k\]"] "[$tile getName]_scan_out\[$k\]"]
        set clock [[$tile findITerm clk] getNet]
        set domain [$tile getName]
        incr length $segment_length
        lappend steps "[$tile getName] chain $k ($segment_length)"
        continue
      }

      lassign $group kind root order
      if {$domain ne "" && $domain ne $root} {
        set name scan_lockup_${chain}_$chain_lockups
        set net [scan_lockup $name $net $clock [[lindex $order 0] getLocation]]
        lappend steps "$name ([scan_clock_root [[$block findInst $name] findITerm CLK]])"
        incr chain_lockups
      }
      foreach inst $order {
        [$inst findITerm SI] connect $net
        set net [scan_output_net [$inst findITerm QN] "[$inst getName]_scan"]
      }
      set clock [[[lindex $order end] findITerm CLK] getNet]
      set domain $root
      incr length [llength $order]
      lappend steps "[llength $order] top flops on $root ([[lindex $order 0] getName] to [[lindex $order end] getName])"
    }

    # chain end
    set port [$block findBTerm "$scan_out\[$chain\]"]
    set tie [$port getNet]
    $port disconnect
    scan_release_tie $tie
    $port connect $net
    lappend steps [$port getName]

    incr lockups $chain_lockups
    set top_flops [llength $chain_flops]
    lappend summary [format "%5d %8d %10d %12d %8d" $chain $length $top_flops [expr {$length - $top_flops}] $chain_lockups]
    lappend lines "chain $chain: [join $steps { -> }]"
  }
  global_connect

  # synchronizers and other wrapped cells off every chain
  foreach inst $wrapped_insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} continue
      foreach load [$net getITerms] {
        set master [[[$load getInst] getMaster] getName]
        set pin [[$load getMTerm] getName]
        if {($pin eq "SI" && [string match SDFH* $master]) || ($pin eq "D" && $master eq $::scan_lockup_cell)} {
          error "top_scan_stitch: [$inst getName] drives the chain at [[$load getInst] getName]"
        }
      }
      foreach bterm [$net getBTerms] {
        if {[string match $scan_out* [$bterm getName]]} {
          error "top_scan_stitch: [$inst getName] drives [$bterm getName]"
        }
      }
    }
  }

  set stream [open $report w]
  puts $stream "Scan chains of [$block getName]: $chains chains, $total scan flops, $lockups lockup latches ($::scan_lockup_cell)"
  puts $stream "tiles' chains: [llength $segments] of [join $tile_lengths {, }] flops, from $tile_database"
  puts $stream "top's own scan flops: [llength $flops]; wrapped cells, synchronizers among them, on a chain or driving one: none of [llength $wrapped_insts]"
  puts $stream ""
  puts $stream [format "%5s %8s %10s %12s %8s" chain length "top flops" "tile flops" lockups]
  puts $stream [join $summary \n]
  puts $stream ""
  puts $stream [join $lines \n]
  close $stream

  set lengths [lmap line $summary {lindex $line 1}]
  puts "scan chains: $chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, $lockups lockup latches"
  return $lengths
}
