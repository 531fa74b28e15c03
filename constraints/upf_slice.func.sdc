create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the fakeram views are typical only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# functional operation holds scan_en low. scan_in then reaches only SI and
# has no function, and is held low as well, so that no path starts at it.
set_case_analysis 0 [get_ports {scan_en scan_in*}]

# with scan_en low every scan flip-flop takes D, but the kit still times SI by
# an unconditional check arc, so the shift paths are cut where they end. The
# partitions' scan_in pins are fed from the slice's scan_in ports, which are
# held low here, so their checks in the timing views see no path.
set scan_inputs [get_pins -quiet -hierarchical */SI]
if {[llength $scan_inputs]} {
  # the shift paths end at SI, which scan_en low deselects; a synthesized
  # netlist holds no scan flip-flop yet
  set_false_path -to $scan_inputs
}

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# header streams
set stream_inputs [get_ports {hin_valid hin_last hin_data* hin_desc* hout_ready}]
set_input_delay {*}$outside -max 450 $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs
set stream_outputs [get_ports {hin_ready hout_valid hout_last hout_data* hout_desc*}]
set_output_delay {*}$outside -max 500 $stream_outputs
set_output_delay {*}$outside -min 0 $stream_outputs

# timestamp
set_input_delay {*}$outside -max 550 [get_ports ts_ns*]
set_input_delay {*}$outside -min 0 [get_ports ts_ns*]

# scan_out is driven by the last register of a chain, which still toggles
# here, so it keeps the 200 ps outside and its hold check
set_output_delay {*}$outside -max 200 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# rst_n is asynchronous and enters only the reset synchronizer, so it keeps a
# bound of 1000 ps to the first stage and has no hold check
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
