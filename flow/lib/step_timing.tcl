source [file join [file dirname [info script]] common.tcl]

# one corner a session, as sign-off times them. After the tree the
# constraints are read with the clock propagated, so that port budgets count
# from its mean arrival.
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "placed"}]
if {$stage ni {floorplan scan_swap global_place scan_stitch placed}} {
  set ::clock_tree_built 1
}
set spef [file join $flow::build $stage.spef]
if {[file exists $spef]} {
  flow::load_stage $stage "" $spef
} else {
  flow::load_stage $stage
  estimate_parasitics -placement
}
if {[info exists ::clock_tree_built]} {
  set_propagated_clock [all_clocks]
}

file mkdir $flow::build/reports
log_begin $flow::build/reports/timing_${stage}_${mode}_$corner.rpt
puts "stage $stage, mode $mode, corner $corner, clk period [get_property [get_clocks clk] period] ps"
check_setup -unconstrained_endpoints -no_clock -loops
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
if {[info exists ::clock_tree_built]} {
  report_clock_skew -digits 1
  report_clock_latency -digits 1
}
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
log_end
