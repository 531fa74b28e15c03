source [file join [file dirname [info script]] common.tcl]

flow::load_stage placed
estimate_parasitics -placement

file mkdir $flow::build/reports
log_begin $flow::build/reports/timing_$mode.rpt
puts "mode $mode, corner $corner, clk period [get_property [get_clocks clk] period] ps"
check_setup -unconstrained_endpoints -no_clock -loops
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1
log_end
