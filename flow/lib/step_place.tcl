source [file join [file dirname [info script]] common.tcl]

flow::load_stage spares
estimate_parasitics -placement

# Mode func holds scan_en and scan_in low, and port buffering and design
# repair pass constant nets by. Both switch in shift, so they are freed while
# their ports get buffers and scan_en gets its tree, and held again for
# setup repair. Held throughout, scan_en drove 2,300 scan enables from its
# port at 950 ps of slew.
set scan_ports [get_ports {scan_en scan_in*}]
unset_case_analysis $scan_ports

# every input port gets its own buffer, because sign-off fails a port that
# meets logic, and req_valid and sweep_limit went straight into gates
buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_R

# where a level asks for it, repair may resize each input's port buffer but
# not put cells between the port and it
if {[info exists ::hold_port_nets] && $::hold_port_nets} {
  foreach port [get_ports -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $port]
    if {$net ne "" && [get_full_name $port] ne "clk"} {
      set_dont_touch $net
    }
  }
}

flow::port_delays

# an output driven by a gate gets one too, such as hin_ready and hout_valid,
# which the reset gates after their registers, and so does one driven
# straight by a partition's pin
foreach port [[flow::block] getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "OUTPUT" || $net eq "NULL" || [$net isDoNotTouch]} continue
  foreach pin [$net getITerms] {
    set master [[$pin getInst] getMaster]
    if {[$pin isOutputSignal] && ([$master isBlock] || ![$master isSequential] && ![regexp {^(BUF|INV)} [$master getName]])} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] \
        -buffer_name port_buffer -net_name port_net
    }
  }
}
repair_design
set_case_analysis 0 $scan_ports

# cells are legalized before setup repair. Global placement leaves some in
# the halos and plain channels, where there are no rows, and legalization
# moved those up to 86 um after repair had timed them at the macro pins.
detailed_placement
estimate_parasitics -placement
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

# global route of the placed cells, with tracks held back for detailed
# routing as in the route step. The route is not kept, and the floorplan
# check reads its overflow from the report.
set_global_routing_layer_adjustment M2-M4 $route_adjustment(pins)
set_global_routing_layer_adjustment M5-$::top_signal_layer $route_adjustment(upper)
file delete $flow::build/reports/congestion.rpt
log_begin $flow::build/reports/route.rpt
global_route -allow_congestion -verbose -congestion_report_file $flow::build/reports/congestion.rpt \
  -guide_file $flow::build/reports/place.guide
log_end
if {![file exists $flow::build/reports/congestion.rpt]} {
  close [open $flow::build/reports/congestion.rpt w]
}
