# The partitions' clock pins are sinks whose insertion delay is the latency
# in their timing views, so the port registers here are balanced against the
# partitions' own registers. The top's 950 registers and five partition pins
# spread over the whole die, so the tree takes only drive 8 and 12 buffers and
# clusters sinks within 80 um. With drive 4 and 40 um clusters, as in the
# partitions, its registers came 25 to 50 ps later from one bank layout to the
# next, and the slice's ports and the return path lost that to the derates.
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 80 \
  {*}[flow::tool_options clock_tree_synthesis]

# hdr_pipe's registers are brought level with the top's own. The tree builder
# leaves them about 30 ps earlier, and the stream inputs, which reach them
# from the slice's pins after the 450 ps input delay, cannot spare that. The
# stream outputs, which leave them for the slice's pins, can.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set pipe_latency [string trim [flow::read_text [file join [file dirname $flow::build] hdr_pipe hdr_pipe_SS.latency]]]
set pipe_clock [get_pins u_hdr_pipe/clk]
set lag [expr {[flow::register_arrival] - [get_property $pipe_clock arrival_max_rise] - $pipe_latency}]
puts [format "clock: hdr_pipe's registers %.1f ps before the top's" $lag]
set delays 0
while {$lag > $pipe_clock_step / 2} {
  set net [get_full_name [get_nets -of_objects $pipe_clock]]
  insert_buffer -net $net -load_pins [list $pipe_clock] -buffer_cell $pipe_clock_buffer \
    -buffer_name pipe_clock_delay -net_name pipe_clock_net
  estimate_parasitics -placement
  set lag [expr {[flow::register_arrival] - [get_property $pipe_clock arrival_max_rise] - $pipe_latency}]
  incr delays
  puts [format "clock: %d delay buffers, hdr_pipe's registers %.1f ps before the top's" $delays $lag]
  if {$delays == 4} {
    error "clock: hdr_pipe's registers still $lag ps early after four delay buffers"
  }
}
flow::size_pipe_clock_buffer {estimate_parasitics -placement}

# a buffer at each bank's clock pin, sized to hold the banks' registers
# within their lead over the top's, and sized again on the routed wires in
# the ECO
foreach bank [flow::banks] {
  set bank_clock [get_pins $bank/clk]
  set net [get_full_name [get_nets -of_objects $bank_clock]]
  insert_buffer -net $net -load_pins [list $bank_clock] -buffer_cell [lindex $bank_clock_buffers 0] \
    -buffer_name bank_clock_delay -net_name bank_clock_net
}
flow::size_bank_clock_buffers {estimate_parasitics -placement}
