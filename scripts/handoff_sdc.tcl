source [file join [file dirname [info script]] .. flow lib common.tcl]

set out $::env(OUT)
set layout [file join $flow::build final.def]
set parasitics [file join $flow::build final.spef]

# one corner a session, as sign-off times them, so that the constraints' own
# at_mean_arrival picks the register nearest the mean of this corner alone
flow::read_libraries
read_def $layout
read_spef $parasitics

# parasitics before the constraints, in sign-off's order
set ::clock_tree_built 1
read_sdc $sdc_file
set reference [at_mean_arrival clk]
set at [lsearch -exact $reference -reference_pin]
if {$at < 0} {
  error "handoff_sdc: at_mean_arrival gave no reference pin for $design ($reference)"
}
set pin [get_full_name [lindex $reference [expr {$at + 1}]]]

set mean [mean_clock_arrival clk]
with_output_to_variable arrival {report_arrival -digits 4 $pin}
if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $arrival -> early late]} {
  error "handoff_sdc: no rising arrival of clk at $pin:\n$arrival"
}
set offset [expr {($early + $late) / 2 - $mean}]
puts [format "handoff_sdc: %s %s %s, mean clock arrival %.3f ps, reference %s at %+.4f ps" $design $mode $corner $mean $pin $offset]

# the committed constraints with the reference written out
set resolved 0
set lines [list "# generated-by: scripts/handoff_sdc.tcl from $layout and $parasitics, mode $mode, corner $corner"]
foreach line [split [string trimright [flow::read_text $sdc_file] \n] \n] {
  if {[regexp {^\s*source\s+\S*/sdc\.tcl\s*$} $line]} {
    continue
  }
  if {[regexp {^\s*set outside \[at_mean_arrival clk\]\s*$} $line]} {
    lappend lines "# port budgets count from the mean clock arrival at this level's registers,"
    lappend lines [format "# %.1f ps at %s with the hand-off SPEF. The clock pin below arrives nearest it" $mean $corner]
    lappend lines [format "# (%.3f ps off) and stands for it, as in sign-off, which times one corner a" [expr {abs($offset)}]]
    lappend lines "# session. Each corner has its own nearest pin and so its own file."
    lappend lines "set outside \[list -clock clk -reference_pin \[get_pins {$pin}\]\]"
    incr resolved
    continue
  }
  lappend lines $line
  if {[regexp {^\s*create_clock\s} $line]} {
    lappend lines "set_propagated_clock \[get_clocks clk\]"
  }
}
if {$resolved != 1} {
  error "handoff_sdc: $sdc_file sets outside from at_mean_arrival $resolved times, expected once"
}
set text "[join $lines \n]\n"
foreach pattern {{\mat_mean_arrival\M} {\mmean_clock_arrival\M} {(^|\n)\s*source\s}} {
  if {[regexp $pattern $text]} {
    error "handoff_sdc: [string trim [lindex [regexp -inline $pattern $text] 0]] is left in the hand-off constraints of $design $mode"
  }
}

file mkdir [file dirname $out]
set channel [open $out.new w]
puts -nonewline $channel $text
close $channel
file rename -force $out.new $out
puts "handoff_sdc: wrote $out"
