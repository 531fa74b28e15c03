# The tree is balanced on the extracted wires, repaired, and routed again,
# twice, because the first reroute moved a gated branch by up to 25 ps and
# left the spread 1.6 ps over its bound.
foreach pass {1 2} {
  if {$pass == 2} {
    extract_parasitics -ext_model_file $flow::platform/rcx_patterns.rules
    write_spef $flow::build/eco_pass.spef
    read_spef $flow::build/eco_pass.spef
  }
  remove_fillers
  global_route -start_incremental
  flow::balance_clock_tree $clock_setup_floor
  flow::repair_setup_hold $route_hold_margin
  detailed_placement
  global_route -end_incremental
  filler_placement $flow::fill_cells
  global_connect
  detailed_route \
    -output_drc $flow::build/reports/eco_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
}
