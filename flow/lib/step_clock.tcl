source [file join [file dirname [info script]] common.tcl]

flow::load_stage placed $repair_scenes
estimate_parasitics -placement

# the memories stay on the clock while the tree is built. Hung on the nearest
# leaf afterwards, they were clocked 180 ps after the registers, and hold
# repair ran out of buffers at -61 ps.
source $flow::level_dir/clock.tcl

# chains again by clock leaf, so that shift hops need no hold padding
source $flow::root/flow/scan/restitch.tcl
scan_restitch

# port budgets count from the mean clock arrival of the tree, so the
# constraints are read again once it stands
set ::clock_tree_built 1
flow::read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

flow::size_port_delays
flow::repair_setup_hold $hold_margin
detailed_placement
check_placement -verbose

flow::save_stage clock
