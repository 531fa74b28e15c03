# the slice's abstract with its M7 obstructions cut back to the reservation,
# one wire-wide blockage on every third track, and then a 0.2 um obstruction
# over the reserved track at x = 57.616 um. The reserved track check of the
# abstract must fail on that track alone.
# tclsh targets_lef_reserved_obstruction.tcl IN.lef OUT.lef
lassign $argv source target
set channel [open $source]
set text [read $channel]
close $channel

# M7 tracks of the ASAP7 grid, 0.064 um apart from 0.016 um, wires 0.032 um
set origin 0.016
set pitch 0.064
set half 0.016
regexp {SIZE (\S+) BY (\S+) ;} $text -> width height

set reservation "    LAYER M7 ;\n"
for {set index 0} {$origin + $index * $pitch + $half <= $width} {incr index 3} {
  set x [expr {$origin + $index * $pitch}]
  append reservation [format "     RECT  %.3f 0 %.3f %s ;\n" [expr {$x - $half}] [expr {$x + $half}] $height]
}
append reservation "     RECT  57.5 170 57.7 172 ;\n"

if {![regsub {    LAYER M7 ;\n(     RECT [^\n]*\n)+} $text $reservation text]} {
  puts stderr "no M7 obstruction in $source"
  exit 1
}
set channel [open $target w]
puts -nonewline $channel $text
close $channel
