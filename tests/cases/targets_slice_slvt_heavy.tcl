# a copy of the bank's final layout with every second logic cell, the spares
# aside, swapped to its SLVT twin. The slice places four banks, so its SLVT
# share goes far over 25% and the slice check must fail.
# tclsh targets_slice_slvt_heavy.tcl IN.def OUT.def
lassign $argv source target
set channel [open $source]
set lines [split [read $channel] \n]
close $channel

set inside 0
set count 0
set swapped 0
set index 0
foreach line $lines {
  if {[regexp {^COMPONENTS \d+ ;} $line]} {
    set inside 1
  } elseif {$line eq "END COMPONENTS"} {
    set inside 0
  } elseif {$inside && [regexp {^(\s*- )(\S+) (\S+)_ASAP7_75t_(R|L)( .*)?$} $line -> head name cell vt rest]} {
    if {![string match spare_* $name] && ![regexp {^(TAPCELL|DECAP|FILLER)} $cell] && [incr count] % 2 == 0} {
      lset lines $index "$head$name ${cell}_ASAP7_75t_SL$rest"
      incr swapped
    }
  }
  incr index
}
if {!$swapped} {
  error "targets_slice_slvt_heavy: no cell swapped in $source"
}

set channel [open $target w]
puts -nonewline $channel [join $lines \n]
close $channel
