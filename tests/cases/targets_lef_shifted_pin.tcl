# the slice's abstract with hin_valid moved 0.576 um east along the south
# edge. It stays on its edge, so only the comparison with release 1.2 must
# fail.
# tclsh targets_lef_shifted_pin.tcl IN.lef OUT.lef
lassign $argv source target
set channel [open $source]
set lines [split [read $channel] \n]
close $channel

set pin [lsearch -exact $lines "  PIN hin_valid"]
set rect [lsearch -start $pin -regexp $lines {^\s+RECT }]
lassign [regexp -inline {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} [lindex $lines $rect]] -> x1 y1 x2 y2
lset lines $rect [format "        RECT  %.3f %s %.3f %s ;" [expr {$x1 + 0.576}] $y1 [expr {$x2 + 0.576}] $y2]

set channel [open $target w]
puts -nonewline $channel [join $lines \n]
close $channel
