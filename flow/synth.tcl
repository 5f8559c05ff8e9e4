yosys -import
source [file join [file dirname [info script]] common.tcl]

set top $::env(DESIGN)
set netlist $::env(NETLIST)
set report_dir $::env(REPORT_DIR)
set delay_target $::env(ABC_DELAY)
set keep_units [expr {[info exists ::env(KEEP_UNITS)] ? $::env(KEEP_UNITS) : {}}]
set black_boxes [expr {[info exists ::env(BLACK_BOXES)] ? $::env(BLACK_BOXES) : {}}]
set parameters [expr {[info exists ::env(PARAMETERS)] ? $::env(PARAMETERS) : {}}]
file mkdir [file dirname $netlist] $report_dir

# kit cells
set liberty_args {}
foreach lib $liberty(slow) {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
  lappend liberty_args -liberty $lib
}

# elaboration
# every register is a flop, so unpacked arrays stay plain wires and keep their names
set slang_args [list -D SYNTHESIS --top $top --keep-hierarchy --ignore-assertions --no-implicit-memories]
foreach module $black_boxes {
  lappend slang_args --blackboxed-module $module
}
foreach setting $parameters {
  lappend slang_args -G $setting
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $top

# kit cells inside wrappers, which scan insertion leaves alone
set wrappers [expr {[info exists ::env(WRAPPERS)] ? $::env(WRAPPERS) : {}}]
set file [open [file rootname $netlist].wrapped.txt w]
foreach module [split [tee -q -s result.string select -list-mod *] \n] {
  if {[lsearch -exact $wrappers [lindex [split $module \$] 0]] < 0} {
    continue
  }
  set path [join [lrange [split [lindex [split $module \$] 1] .] 1 end] .]
  foreach cell [split [tee -q -s result.string select -list $module/c:*] \n] {
    if {$cell eq ""} {
      continue
    }
    puts $file $path.[lindex [split $cell /] end]
  }
}
close $file

# units stay modules until they are counted
foreach pattern $keep_units {
  setattr -mod -set keep_hierarchy 1 $pattern
}
flatten

# generic synthesis
synth -top $top -booth -noabc

# flops take the names of their registers
splitnets
renames -wire {t:$_*DFF*}

# flops
set flop_dont_use {}
foreach cell [concat $dont_use DFFHQNx2* DFFHQNx3* DFFASRHQN*] {
  lappend flop_dont_use -dont_use $cell
}
dfflibmap -liberty $flop_liberty {*}$flop_dont_use
opt

# logic, mapped for delay
setundef -zero
set constraints [file rootname $netlist].abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $driver_cell"
puts $file "set_load 3.898"
close $file
set abc_dont_use {}
foreach cell $dont_use {
  lappend abc_dont_use -dont_use $cell
}
abc {*}$liberty_args {*}$abc_dont_use -constr $constraints -D $delay_target \
  -script "+strash;&get -n;&st;&dch;&nf {D};&put;buffer -c;topo;stime -c;upsize -c {D};dnsize -c {D}"
splitnets
opt_clean -purge

# count by unit
tee -o $report_dir/synth_stat.txt stat {*}$liberty_args
set stat [tee -q -s result.string stat {*}$liberty_args]
set file [open $report_dir/synth_cells.txt w]
puts $file [format "%-24s %8s %10s" unit cells area_um2]
set in_hierarchy 0
set counted {}
foreach line [split $stat \n] {
  if {[string match "*design hierarchy*" $line]} {
    set in_hierarchy 1
  }
  if {$in_hierarchy && [regexp {^\s+(\d+)\s+(\S+)\s+([^\s$]+)(\$\S+)?\s*$} $line -> cells area name]} {
    foreach pattern [concat $top $keep_units] {
      if {[string match $pattern $name] && $name ni $counted} {
        lappend counted $name
        puts $file [format "%-24s %8d %10.0f" $name $cells $area]
        break
      }
    }
  }
}
foreach setting $parameters {
  puts $file "parameter $setting"
}
close $file

# flat netlist
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
check -assert -mapped
tee -o $report_dir/synth_check.txt check
write_verilog -noexpr -noattr -nohex -nodec $netlist
