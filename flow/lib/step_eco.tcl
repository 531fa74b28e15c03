source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
flow::load_stage routed {SS FF} [file join $flow::build routed.spef]
set_propagated_clock [all_clocks]

# ECO only where the routed layout misses setup, or keeps less hold than
# the margin repaired on the global routes. Flat timing reads hold inside a
# partition a few ps worse than the partition alone.
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "routed: worst setup slack %.1f ps, worst hold slack %.1f ps" $setup $hold]
if {$setup < 0 || $hold < $route_hold_margin} {
  source $flow::level_dir/eco.tcl
  check_placement -verbose
} else {
  puts "setup met and hold at its margin or more, so the ECO does not run"
}

flow::save_stage final
write_verilog -remove_cells $flow::physical_cells $flow::build/final.v
extract_parasitics -ext_model_file $flow::platform/rcx_patterns.rules
write_spef $flow::build/final.spef
