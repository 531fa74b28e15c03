source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
flow::load_stage clock $repair_scenes
set_propagated_clock [all_clocks]
file mkdir $flow::build/reports

# clock trunks are kept to M4 and above, unless a level names their layers
set_routing_layers -signal M2-$::top_signal_layer -clock [flow::clock_layers M4]

# global route keeps less of the upper layers back than of M2 to M4, because
# with a quarter everywhere 3 to 14 edges stayed over on M2 to M4 while M5 and
# M6 were 28% used
set_global_routing_layer_adjustment M2-M4 $route_adjustment(pins)
set_global_routing_layer_adjustment M5-$::top_signal_layer $route_adjustment(upper)

# every round of the router, without its early end. The router writes its
# congestion report only where it finds congestion.
file delete $flow::build/reports/congestion_first.rpt
global_route -verbose -congestion_iterations 50 -congestion_report_file $flow::build/reports/congestion_first.rpt
if {![file exists $flow::build/reports/congestion_first.rpt]} {
  close [open $flow::build/reports/congestion_first.rpt w]
}

# repair on the global routes, then route again around the moved cells
estimate_parasitics -global_routing
repair_design
flow::repair_setup_hold $route_hold_margin
detailed_placement
check_placement -verbose
# the router writes its congestion report only where it finds congestion
file delete $flow::build/reports/congestion_route.rpt
log_begin $flow::build/reports/global_route.rpt
global_route -verbose -congestion_iterations 50 -congestion_report_file $flow::build/reports/congestion_route.rpt \
  -guide_file $flow::build/reports/route.guide
log_end
if {![file exists $flow::build/reports/congestion_route.rpt]} {
  close [open $flow::build/reports/congestion_route.rpt w]
}

# decap and filler cells go in before detailed routing, so that the router
# sees their rails and no cell is added beside a finished wire
filler_placement $flow::fill_cells
global_connect
check_placement -verbose

detailed_route \
  -output_drc $flow::build/reports/route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1

# ASAP7's technology LEF has no antenna rules, so this finds nothing by
# construction. It stays in the flow for a kit that has them.
log_begin $flow::build/reports/antenna.rpt
puts "antenna violations [check_antennas]"
log_end

global_connect
flow::save_stage routed
write_verilog -remove_cells $flow::physical_cells $flow::build/routed.v

extract_parasitics -ext_model_file $flow::platform/rcx_patterns.rules
write_spef $flow::build/routed.spef
