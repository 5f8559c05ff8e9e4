set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set rows [lsort -integer -index 1 [lmap row [$block getRows] {list $row [lindex [$row getOrigin] 1]}]]
set site [[lindex $rows 0 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set sites [expr {([$core xMax] - $core_x0) / $site_width}]
set row_count [llength $rows]

# symbol-pipeline registers by stage of the specification's pipeline table.
# Each is an array [4][depth] with the symbol first, and with "next" its element k belongs to the k-th later stage.
set candidates $::env(CANDIDATES)
set pipeline [subst -nobackslashes -nocommands {
  3  {u_slicer\.sample_q}               1 same
  4  {u_slicer\.sliced_sample_q}        1 same
  4  {u_slicer\.symbol_map_q}           1 same
  5  {u_branch\.wait_sample_q}          3 next
  5  {u_branch\.wait_map_q}             3 next
  8  {u_branch\.entry_sample_q}         1 same
  8  {u_branch\.entry_map_q}            1 same
  9  {u_distance\.error_decision_q}     1 same
  9  {u_distance\.error_sample_q}       1 same
  9  {u_distance\.error_q}              $candidates same
  9  {u_distance\.error_mantissa_q}     $candidates same
  9  {u_distance\.error_exponent_q}     $candidates same
  10 {u_distance\.square_decision_q}    1 same
  10 {u_distance\.square_sample_q}      1 same
  10 {u_distance\.square_q}             $candidates same
  10 {u_distance\.square_mantissa_q}    $candidates same
  10 {u_distance\.square_exponent_q}    $candidates same
  11 {u_distance\.product_decision_q}   1 same
  11 {u_distance\.product_q}            $candidates same
  11 {u_distance\.product_exponent_q}   $candidates same
  12 {u_distance\.distance_decision_q}  1 same
  12 {u_distance\.distance_q}           $candidates same
  13 {u_llr\.difference_decision_q}     1 same
  13 {u_llr\.difference_q}              2 same
  14 {u_llr\.factor_decision_q}         1 same
  14 {u_llr\.factor_product_q}          2 same
  15 {u_llr\.llr_q}                     1 same
  15 {u_llr\.decision_q}                1 same
}]
set symbols 4

# chain registers and the ports they drive
set chain {
  {u_stats\.stat_count_q} stat_out_count
  {u_stats\.stat_sum_q}   stat_out_sum
  {u_stats\.stat_sqerr_q} stat_out_sqerr
}

# flops by register name, with the index of the flattened bit
set registers [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[regexp {^(.+)\[(\d+)\]\$} [string map {\\ {}} [$inst getName]] -> base index]} {
    dict lappend registers $base [list $index $inst]
  }
}

proc matching {pattern} {
  global registers
  set found {}
  foreach base [dict keys $registers] {
    if {[regexp "^(?:$pattern)\$" $base]} {
      lappend found {*}[dict get $registers $base]
    }
  }
  if {![llength $found]} {
    error "place_registers: no register matches $pattern"
  }
  return $found
}

# cell area in the fan-in cones of a set of flops, back to flops and ports
proc cone_area {flops} {
  set area 0
  set seen [dict create]
  set nets {}
  foreach flop $flops {
    lappend nets [[$flop findITerm D] getNet]
  }
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "OUTPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[dict exists $seen $inst] || [regexp {^(SDF|DFF|ICG)} [$master getName]]} {
        continue
      }
      dict set seen $inst 1
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
      foreach input [$inst getITerms] {
        if {[$input getIoType] eq "INPUT" && [$input getNet] ne "NULL" && ![[$input getNet] isSpecial]} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  return $area
}

# words: one element of one register, the same in every symbol column, keyed by stage, table order and element
set words [dict create]
set slots_of_word [dict create]
set group_flops [dict create]
set order 0
foreach {group pattern depth stages} $pipeline {
  set found [matching $pattern]
  set elements [expr {$symbols * $depth}]
  set width [expr {[llength $found] / $elements}]
  if {[llength $found] % $elements} {
    error "place_registers: [llength $found] flops of $pattern do not form $symbols by $depth elements"
  }

  # flattened arrays keep element 0 in the top bits
  foreach entry $found {
    lassign $entry index inst
    set element [expr {$elements - 1 - $index / $width}]
    set symbol [expr {$element / $depth}]
    set k [expr {$element % $depth}]
    set bit [expr {$index % $width}]
    if {$stages eq "next"} {
      set stage [expr {$group + $k}]
      set k 0
    } else {
      set stage $group
    }
    set word [list $stage $order $k]
    dict set words $word $width
    dict lappend slots_of_word $word [list $symbol $bit $inst]
    dict lappend group_flops $stage $inst
  }
  incr order
}

# share of the width for the symbol columns, from the logic behind each kind of register
set chain_flops {}
foreach {pattern port} $chain {
  foreach entry [matching $pattern] {
    lappend chain_flops [lindex $entry 1]
  }
}
set stage_area [dict create]
set pipeline_area 0
foreach stage [lsort -integer [dict keys $group_flops]] {
  dict set stage_area $stage [cone_area [dict get $group_flops $stage]]
  set pipeline_area [expr {$pipeline_area + [dict get $stage_area $stage]}]
}
set chain_area [cone_area $chain_flops]
set column_sites [expr {int($sites * $pipeline_area / double($pipeline_area + $chain_area) / $symbols)}]
puts [format "place_registers: symbol columns of %.2f um, chain logic %.0f%% of the cone area" \
  [expr {$column_sites * $site_width / double($dbu)}] [expr {100.0 * $chain_area / ($pipeline_area + $chain_area)}]]

# occupied sites per row: taps and endcaps, then every register placed here
set occupied [dict create]
proc occupy {row first count} {
  global occupied
  dict lappend occupied $row [list $first [expr {$first + $count}]]
}
proc is_free {row first count} {
  global occupied
  if {![dict exists $occupied $row]} {
    return 1
  }
  foreach range [dict get $occupied $row] {
    if {$first < [lindex $range 1] && $first + $count > [lindex $range 0]} {
      return 0
    }
  }
  return 1
}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    set box [$inst getBBox]
    set row [expr {([$box yMin] - $core_y0) / $row_height}]
    set first [expr {([$box xMin] - $core_x0) / $site_width}]
    occupy $row $first [expr {([$box xMax] - [$box xMin] + $site_width - 1) / $site_width}]
  }
}

# the M3 straps drop vias onto the M2 rails, and no cell with M2 pins may sit under them
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M3"} {
        continue
      }
      set first [expr {([$box xMin] - $core_x0) / $site_width}]
      set count [expr {([$box xMax] - $core_x0 + $site_width - 1) / $site_width - $first}]
      for {set row 0} {$row < $row_count} {incr row} {
        occupy $row $first $count
      }
    }
  }
}

# first site, walking east (step 1) or west (step -1), where a flop fits in the row
proc free_site {row first step} {
  global flop_sites
  while {![is_free $row $first $flop_sites]} {
    incr first $step
  }
  return $first
}

set slots {}
proc place {inst row first} {
  global rows core_x0 site_width slots
  lassign [lindex $rows $row] row_object y
  set x [expr {$core_x0 + $first * $site_width}]
  set orient [$row_object getOrient]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend slots [list [$inst getName] $x $y $orient]
}

# the bits of a word stack from south to north, one row each
set sample [lindex [dict get $slots_of_word [lindex [dict keys $words] 0]] 0 2]
set flop_sites [expr {[[$sample getMaster] getWidth] / $site_width}]
set word_sites [expr {$flop_sites + 2}]

# words per shelf: the most that, spread over a column and walked east, stay inside it in every kind of row.
# A gap between M3 strap pairs 2.7 um apart holds one flop only, so this can be far below the count by width.
set row_kinds [dict create]
for {set row 0} {$row < $row_count} {incr row} {
  set ranges [expr {[dict exists $occupied $row] ? [dict get $occupied $row] : {}}]
  dict set row_kinds [lsort -integer -index 0 $ranges] $row
}
set straps_and_taps $occupied
set per_shelf 0
for {set count 1} {$count <= $column_sites / $word_sites} {incr count} {
  set fits 1
  foreach row [dict values $row_kinds] {
    for {set symbol 0} {$symbol < $symbols} {incr symbol} {
      for {set position 0} {$position < $count} {incr position} {
        set first [free_site $row [expr {$symbol * $column_sites + $position * $column_sites / $count}] 1]
        if {$first + $flop_sites > ($symbol + 1) * $column_sites} {
          set fits 0
        }
        occupy $row $first $flop_sites
      }
    }
  }
  set occupied $straps_and_taps
  if {!$fits} {
    break
  }
  set per_shelf $count
}
if {!$per_shelf} {
  error "place_registers: no flop fits in a symbol column of $column_sites sites"
}
puts "place_registers: $per_shelf words a shelf"

# shelves: the words of one stage side by side, a new shelf above when the column is full
set shelves {}
foreach stage [lsort -integer [dict keys $group_flops]] {
  set shelf {}
  foreach word [lsort -integer -index 1 [lsort -integer -index 2 [dict keys $words]]] {
    if {[lindex $word 0] != $stage} {
      continue
    }
    if {[llength $shelf] == $per_shelf} {
      lappend shelves [list $stage $shelf]
      set shelf {}
    }
    lappend shelf $word
  }
  lappend shelves [list $stage $shelf]
}

# rows between stages in proportion to the logic that feeds each stage
set shelf_rows 0
foreach entry $shelves {
  lassign $entry stage shelf
  set height 0
  foreach word $shelf {
    set height [expr {max($height, [dict get $words $word])}]
  }
  incr shelf_rows $height
}
set spare [expr {$row_count - $shelf_rows - 2}]
if {$spare < 0} {
  error "place_registers: $shelf_rows rows of registers in $row_count rows"
}

set base 1
set previous -1
foreach entry $shelves {
  lassign $entry stage shelf
  if {$stage != $previous} {
    set base [expr {$base + int($spare * [dict get $stage_area $stage] / double($pipeline_area))}]
    set previous $stage
  }
  set height 0
  foreach word $shelf position [lsearch -all $shelf *] {
    set height [expr {max($height, [dict get $words $word])}]
    foreach slot [dict get $slots_of_word $word] {
      lassign $slot symbol bit inst
      set row [expr {$base + $bit}]
      set first [free_site $row [expr {$symbol * $column_sites + $position * $column_sites / [llength $shelf]}] 1]
      if {$first + $flop_sites > ($symbol + 1) * $column_sites} {
        error "place_registers: [$inst getName] leaves symbol column $symbol in row $row"
      }
      occupy $row $first $flop_sites
      place $inst $row $first
    }
  }
  set base [expr {$base + $height}]
}

# chain registers in columns along the east edge, each in the row of its output pin
set last_site [expr {$sites - 1}]
foreach {pattern port} $chain {
  foreach entry [matching $pattern] {
    lassign $entry index inst
    set bterm [$block findBTerm "$port\[$index\]"]
    if {$bterm eq "NULL"} {
      error "place_registers: no port $port\[$index\] for [$inst getName]"
    }
    set box [$bterm getBBox]
    set row [expr {(([$box yMin] + [$box yMax]) / 2 - $core_y0) / $row_height}]
    set row [expr {min(max($row, 0), $row_count - 1)}]
    set first [free_site $row [expr {$last_site - $flop_sites}] -1]
    if {$first < $symbols * $column_sites} {
      error "place_registers: [$inst getName] finds no site east of the symbol columns in row $row"
    }
    occupy $row $first $flop_sites
    place $inst $row $first
  }
}

# slot map
set file [open $slot_map w]
puts $file "instance\tx_um\ty_um\torientation"
foreach slot $slots {
  lassign $slot name x y orient
  puts $file [format "%s\t%.3f\t%.3f\t%s" $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $orient]
}
close $file
puts "place_registers: [llength $slots] registers at their slots"
