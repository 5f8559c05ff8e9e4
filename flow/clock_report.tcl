source $::env(FLOW_DIR)/common.tcl
set_thread_count $num_threads

# views at SS, TT and FF; a level with hardened blocks names their Liberty with CORNER for the corner tag
set corners [dict keys $corner_file]
define_corners {*}$corners
dict for {corner tag} $corner_file {
  foreach lib $liberty($corner) {
    read_liberty -corner $corner $lib
  }
  if {[info exists ::env(BLOCK_LIBERTY)]} {
    foreach template $::env(BLOCK_LIBERTY) {
      read_liberty -corner $corner [string map [list CORNER $tag] $template]
    }
  }
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# extracted parasitics where the stage has them, else placement estimates
if {[info exists ::env(SPEF)]} {
  foreach corner $corners {
    read_spef -corner $corner $::env(SPEF)
  }
} else {
  set_parasitic_estimates
  estimate_parasitics -placement
}
sta::worst_slack_cmd max

# clock arrival of the rising edge at a register clock pin, midway between early and late, by corner
proc arrivals {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> corner name] || $name ne $clock} {
        continue
      }
      set time [sta::time_sta_ui [$path arrival]]
      if {[dict exists $times $corner $side]} {
        set time [tcl::mathfunc::$side $time [dict get $times $corner $side]]
      }
      dict set times $corner $side $time
    }
    $paths finish
  }
  return [dict map {corner sides} $times {expr {([dict get $sides min] + [dict get $sides max]) / 2.0}}]
}

# registers on paths from and to the ports
set port_cells {}
foreach cell [concat \
  [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells -flat] \
  [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat]] {
  dict set port_cells [get_full_name $cell] 1
}

set file [open $::env(REPORT) w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set all {}
  set ports {}
  set count 0
  set port_count 0
  foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
    incr count
    set on_port [dict exists $port_cells [get_full_name [$pin instance]]]
    incr port_count $on_port
    dict for {corner time} [arrivals $pin $name] {
      dict lappend all $corner $time
      if {$on_port} {
        dict lappend ports $corner $time
      }
    }
  }
  puts $file "clock $name: $count registers, $port_count on port paths"
  puts $file [format "%-28s %9s %9s %9s" "" SS TT FF]
  set rows {}
  foreach {corner tag} {slow SS typical TT fast FF} {
    if {![dict exists $all $corner]} {
      error "clock_report: no propagated arrival of $name at $corner"
    }
    set times [dict get $all $corner]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    dict lappend rows "insertion delay, least" $low
    dict lappend rows "insertion delay, mean" $mean
    dict lappend rows "insertion delay, most" $high
    dict lappend rows "skew, all registers" [expr {$high - $low}]
    if {[dict exists $ports $corner]} {
      set times [dict get $ports $corner]
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      dict lappend rows "skew, port registers" [expr {$high - $low}]
      dict lappend rows "port registers off the mean" [expr {max($high - $mean, $mean - $low)}]
    }
  }
  dict for {label values} $rows {
    puts $file [format "%-28s %9.1f %9.1f %9.1f" $label {*}$values]
  }
  puts $file ""
}
close $file
puts [exec cat $::env(REPORT)]
