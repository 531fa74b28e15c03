source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] metal_eco.tcl]

# the released routed layout and its extracted wires, both corners
set ::clock_tree_built 1
set start $::env(START_DIR)
flow::read_libraries {SS FF}
read_db $start/final.odb
read_spef $start/final.spef
flow::read_timing
set_propagated_clock [all_clocks]
file mkdir $flow::build/reports
set_routing_layers -signal M2-$::top_signal_layer -clock M4-$::top_signal_layer
set_global_routing_layer_adjustment M2-M4 $route_adjustment(pins)
set_global_routing_layer_adjustment M5-$::top_signal_layer $route_adjustment(upper)

set cells_before [llength [[flow::block] getInsts]]
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]

# the change itself. Only nets and pins change: no cell is added, moved or
# resized, and the fill stays, so only the nets whose pins change are routed.
global_route -start_incremental
source $::env(CHANGE)
global_route -end_incremental
eco::report $flow::build/reports/metal_eco.rpt

detailed_route \
  -output_drc $flow::build/reports/eco_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1
global_connect

if {[llength [[flow::block] getInsts]] != $cells_before} {
  error "eco: [llength [[flow::block] getInsts]] cells, the start had $cells_before"
}

# timing on the new wires, against the start's
extract_parasitics -ext_model_file $flow::platform/rcx_patterns.rules
write_spef $flow::build/final.spef
read_spef $flow::build/final.spef
set setup_after [sta::worst_slack -max]
set hold_after [sta::worst_slack -min]
eco::report_pins $flow::build/reports/metal_eco_timing.rpt $setup_before $hold_before $setup_after $hold_after

flow::save_stage final
write_verilog -remove_cells $flow::physical_cells $flow::build/final.v
