# the slice's abstract with hin_valid moved from the south edge to the middle
# of the east edge, so the pin side check of the abstract must fail.
# tclsh targets_lef_east_pin.tcl IN.lef OUT.lef
lassign $argv source target
set channel [open $source]
set lines [split [read $channel] \n]
close $channel

regexp {SIZE (\S+) BY (\S+) ;} [join $lines \n] -> width height
set pin [lsearch -exact $lines "  PIN hin_valid"]
set rect [lsearch -start $pin -regexp $lines {^\s+RECT }]
lassign [regexp -inline {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} [lindex $lines $rect]] -> x1 y1 x2 y2
set y [expr {$height / 2}]
lset lines $rect [format "        RECT  %.3f %.3f %s %.3f ;" [expr {$width - ($y2 - $y1)}] $y $width [expr {$y + ($x2 - $x1)}]]

set channel [open $target w]
puts -nonewline $channel [join $lines \n]
close $channel
