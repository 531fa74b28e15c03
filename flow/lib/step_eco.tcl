source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
flow::load_stage routed $repair_scenes [file join $flow::build routed.spef]
set_propagated_clock [all_clocks]

# ECO only where the routed layout misses setup, or keeps less hold than
# the margin repaired on the global routes. Flat timing reads hold inside a
# partition a few ps worse than the partition alone.
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "routed: worst setup slack %.1f ps, worst hold slack %.1f ps" $setup $hold]
if {![info exists eco_hold_margin]} {
  set eco_hold_margin $route_hold_margin
}
set skew_over 0
if {[info exists balanced_tree] && $balanced_tree} {
  set spread [flow::clock_spread [flow::register_clock_pins]]
  puts [format "routed: registers' late clock arrivals %.1f ps apart, bound %.1f ps" $spread $clock_skew_limit]
  set skew_over [expr {$spread > $clock_skew_limit}]
}
if {$setup < 0 || $hold < $eco_hold_margin || $skew_over} {
  source $flow::level_dir/eco.tcl
  check_placement -verbose
} else {
  puts "setup met, hold at its margin or more and the tree within its bound, so the ECO does not run"
}

# nets that detailed routing left with a violation lose their wires and are
# routed again on fresh global routes
set drc_nets {}
foreach line [split [flow::read_text [file join $flow::build reports route_drc.rpt]] "\n"] {
  if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    foreach source $sources {
      if {[regexp {^net:(.+)$} $source -> name]} {
        lappend drc_nets $name
      }
    }
  }
}
set drc_nets [lsort -unique $drc_nets]
if {[llength $drc_nets] > 0} {
  puts "routed: [llength $drc_nets] nets with violations are routed again: [lrange $drc_nets 0 9]"
  global_route -start_incremental
  foreach name $drc_nets {
    set net [[flow::block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $flow::build/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
}

flow::save_stage final
write_verilog -remove_cells $flow::physical_cells $flow::build/final.v
extract_parasitics -ext_model_file $flow::platform/rcx_patterns.rules
write_spef $flow::build/final.spef
