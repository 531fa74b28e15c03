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
read_sdc $abstract_sdc
source $flow::platform/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name ${design}_$corner [file join $flow::build ${design}_$corner.lib]
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers [file join $flow::build $design.lef]
}
