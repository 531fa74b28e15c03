source [file join [file dirname [info script]] common.tcl]

flow::load_stage scan_stitch
estimate_parasitics -placement
repair_design

# Nets that fan out along the whole macro row (the memory clear selects every
# write-data pin) come out of repair_design as strings of forty repeaters, so
# setup repair rebuilds them as trees before the cells are legalized.
repair_timing -setup
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

estimate_parasitics -placement
file mkdir $flow::build/reports
log_begin $flow::build/reports/place.rpt
flow::report_utilization
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
log_end
flow::save_stage placed
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $flow::build/placed.v

# Global route of the placed cells, with a quarter of every layer's tracks
# held back for detailed routing. The route is not kept, and the floorplan
# check reads its overflow from the report.
set_global_routing_layer_adjustment M2-$::top_signal_layer 0.25
log_begin $flow::build/reports/route.rpt
global_route -allow_congestion -verbose -congestion_report_file $flow::build/reports/congestion.rpt
log_end
