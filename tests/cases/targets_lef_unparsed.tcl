# the slice's abstract with a polygon in the port of VDD, which the reader of
# the abstract does not take, so the abstract must fail as unparsed.
# tclsh targets_lef_unparsed.tcl IN.lef OUT.lef
lassign $argv source target
set channel [open $source]
set lines [split [read $channel] \n]
close $channel

set port [lsearch -start [lsearch -exact $lines "  PIN VDD"] -exact $lines "      LAYER M7 ;"]
set lines [linsert $lines [expr {$port + 1}] "        POLYGON  10 10 10.032 10 10.032 20 10 20 ;"]

set channel [open $target w]
puts -nonewline $channel [join $lines \n]
close $channel
