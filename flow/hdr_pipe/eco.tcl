# repair on the extracted wires, then route the changed nets again
remove_fillers
global_route -start_incremental
flow::repair_setup_hold $route_hold_margin
detailed_placement
global_route -end_incremental
filler_placement $flow::fill_cells
global_connect
detailed_route \
  -output_drc $flow::build/reports/eco_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1
