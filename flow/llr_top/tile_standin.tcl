source [file join [file dirname [info script]] settings.tcl]

set output $::env(STANDIN_LEF)

# once the tile is floorplanned, its abstract has the real die and pins, blocked as the final abstract will be
set tile_floorplan [expr {[info exists ::env(TILE_FLOORPLAN_DB)] ? $::env(TILE_FLOORPLAN_DB) : ""}]
if {$tile_floorplan ne "" && [file exists $tile_floorplan]} {
  read_db $tile_floorplan
  write_abstract_lef -bloat_occupied_layers $output
  set die [[ord::get_db_block] getDieArea]
  puts [format "stand-in [file tail $output]: abstract of %s, %.3f x %.3f um" $tile_floorplan \
    [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
  exit
}

# otherwise a block of the given size with the pins spread along their edges
lassign $::env(TILE_STANDIN_SIZE) width height

# tile ports from the RTL
set ports_file [file rootname $output].ports.v
set cell_libs [lmap lib [lsearch -all -inline $liberty(slow) *SEQ*] {string cat "read_liberty -lib $lib; "}]
exec yosys -q -p "[join $cell_libs {}]read_slang [lsort [glob rtl/*.sv]] --top llr_tile; hierarchy -top llr_tile; write_verilog -noattr $ports_file" >@ stdout 2>@ stderr
set ports {}
set stream [open $ports_file]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);} $line -> direction msb lsb name]} {
    if {$msb eq ""} {
      lappend ports [list $name $direction]
    } else {
      for {set bit $lsb} {$bit <= $msb} {incr bit} {
        lappend ports [list "$name\[$bit\]" $direction]
      }
    }
  }
}
close $stream
file delete $ports_file

# edges by port name
set west {}
set east {}
set south {}
foreach port $ports {
  set name [lindex $port 0]
  if {[string match stat_in_* $name]} {
    lappend west $port
  } elseif {[string match stat_out_* $name]} {
    lappend east $port
  } else {
    lappend south $port
  }
}

# supply straps on M5 every 5.4 um, VDD and VSS alternating
set strap_width 0.12
set strap_pitch 2.7
set core_margin 2.16
set straps {}
for {set x [expr {$strap_pitch / 2}]} {$x + $strap_width < $width} {set x [expr {$x + $strap_pitch}]} {
  lappend straps $x
}

set lef [open $output w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef "MACRO llr_tile"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN llr_tile 0 0 ;"
puts $lef "  SIZE $width BY $height ;"
puts $lef "  SYMMETRY X Y ;"

proc write_pin {lef name direction use layer rects} {
  puts $lef "  PIN $name"
  puts $lef "    DIRECTION [string toupper $direction] ;"
  puts $lef "    USE $use ;"
  puts $lef "    PORT"
  puts $lef "      LAYER $layer ;"
  foreach rect $rects {
    puts $lef [format "        RECT %.3f %.3f %.3f %.3f ;" {*}$rect]
  }
  puts $lef "    END"
  puts $lef "  END $name"
}

# chain pins on M4 tracks, spread over the height, the same rows on both edges
set pitch_m4 0.048
set offset_m4 0.012
set pin_depth 0.288
set tracks [expr {int(($height - 2 * $core_margin) / $pitch_m4)}]
set step [expr {max(1, $tracks / [llength $west])}]
set first [expr {int(($tracks - $step * ([llength $west] - 1)) / 2) + int($core_margin / $pitch_m4)}]
foreach side {west east} {
  set index 0
  foreach port [set $side] {
    set y [expr {$offset_m4 + $pitch_m4 * ($first + $step * $index)}]
    set x0 [expr {$side eq "west" ? 0.0 : $width - $pin_depth}]
    set rect [list $x0 [expr {$y - 0.012}] [expr {$x0 + $pin_depth}] [expr {$y + 0.012}]]
    write_pin $lef [lindex $port 0] [lindex $port 1] SIGNAL M4 [list $rect]
    incr index
  }
}

# south pins on M5 tracks clear of the straps
set pitch_m5 0.048
set offset_m5 0.012
set slots {}
for {set track 0} {$offset_m5 + $pitch_m5 * $track < $width - $core_margin} {incr track} {
  set x [expr {$offset_m5 + $pitch_m5 * $track}]
  if {$x < $core_margin} continue
  set clear 1
  foreach strap_x $straps {
    if {$x > $strap_x - 0.1 && $x < $strap_x + $strap_width + 0.1} { set clear 0 }
  }
  if {$clear} { lappend slots $x }
}
set step [expr {max(1, [llength $slots] / [llength $south])}]
set index 0
foreach port $south {
  set x [lindex $slots [expr {$step * $index}]]
  set rect [list [expr {$x - 0.012}] 0.0 [expr {$x + 0.012}] $pin_depth]
  write_pin $lef [lindex $port 0] [lindex $port 1] SIGNAL M5 [list $rect]
  incr index
}

# supply pins are the M5 straps
foreach net {VDD VSS} use {POWER GROUND} parity {0 1} {
  set rects {}
  set index 0
  foreach x $straps {
    if {$index % 2 == $parity} {
      lappend rects [list $x $core_margin [expr {$x + $strap_width}] [expr {$height - $core_margin}]]
    }
    incr index
  }
  write_pin $lef $net inout $use M5 $rects
}

# obstruction on M1 to M5, pulled back from the pin edges on M4 and M5
puts $lef "  OBS"
foreach layer {M1 M2 M3} {
  puts $lef "    LAYER $layer ;"
  puts $lef [format "      RECT 0 0 %.3f %.3f ;" $width $height]
}
puts $lef "    LAYER M4 ;"
puts $lef [format "      RECT %.3f 0 %.3f %.3f ;" [expr {$pin_depth + 0.1}] [expr {$width - $pin_depth - 0.1}] $height]
puts $lef "    LAYER M5 ;"
set left 0.0
foreach x $straps {
  if {$x - 0.1 > $left} {
    puts $lef [format "      RECT %.3f %.3f %.3f %.3f ;" $left [expr {$pin_depth + 0.1}] [expr {$x - 0.1}] $height]
  }
  set left [expr {$x + $strap_width + 0.1}]
}
puts $lef [format "      RECT %.3f %.3f %.3f %.3f ;" $left [expr {$pin_depth + 0.1}] $width $height]
puts $lef "  END"
puts $lef "END llr_tile"
puts $lef "END LIBRARY"
close $lef
puts "stand-in [file tail $output]: $width x $height um, [llength $west] west, [llength $east] east, [llength $south] south pins"
