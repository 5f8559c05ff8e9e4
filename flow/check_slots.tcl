read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

set file [open $::env(SLOTS) r]
set lines [lrange [split [string trim [read $file]] \n] 1 end]
close $file
if {![llength $lines]} {
  error "check_slots: $::env(SLOTS) holds no slot"
}

set misplaced {}
foreach line $lines {
  lassign [split $line \t] name x y orient
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend misplaced "$name: not in the database"
    continue
  }
  lassign [$inst getLocation] actual_x actual_y
  set expected_x [expr {round($x * $dbu)}]
  set expected_y [expr {round($y * $dbu)}]
  if {$actual_x != $expected_x || $actual_y != $expected_y || [$inst getOrient] ne $orient} {
    lappend misplaced [format "%s: at %.3f %.3f %s, slot %.3f %.3f %s" $name \
      [expr {$actual_x / double($dbu)}] [expr {$actual_y / double($dbu)}] [$inst getOrient] $x $y $orient]
  }
}

set file [open $::env(REPORT) w]
puts $file "registers checked: [llength $lines]"
puts $file "not at their slot: [llength $misplaced]"
foreach entry $misplaced {
  puts $file $entry
}
close $file
puts [exec cat $::env(REPORT)]
if {[llength $misplaced]} {
  error "check_slots: [llength $misplaced] of [llength $lines] registers are not at their slot"
}
