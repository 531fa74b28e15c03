source [file join [file dirname [info script]] common.tcl]

flow::read_libraries
read_db [file join $flow::build $::env(SOURCE).odb]

# The view is timed without the port driving cells, because the top would
# otherwise count the driver's delay into every arc twice.
set sdc [open $sdc_file]
set lines [split [read $sdc] \n]
close $sdc
set abstract_sdc [file join $flow::build abstract_$corner.sdc]
set out [open $abstract_sdc w]
puts $out [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] \n]
close $out

# A layout with its clock tree is timed with the clock propagated and its
# extracted wires, so the view carries the tree's latency.
set spef [file join $flow::build $::env(SOURCE).spef]
if {[file exists $spef]} {
  set ::clock_tree_built 1
}
read_sdc $abstract_sdc
source $flow::platform/setRC.tcl
if {[file exists $spef]} {
  set_propagated_clock [all_clocks]
  read_spef $spef
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name ${design}_$corner [file join $flow::build ${design}_$corner.lib]
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers [file join $flow::build $design.lef]
}
