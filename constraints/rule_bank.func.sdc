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
# an unconditional check arc, so the shift paths are cut where they end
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

# both ends of every spine port are registers. The top's requests, meter time
# and sweep limit took up to 382 ps of the top's side in flat timing and the
# bank up to 243 ps of its own (run 20).
set crossbar_inputs [get_ports {rst req_* meter_time* sweep_limit*}]
set_input_delay {*}$outside -max 500 $crossbar_inputs
set_input_delay {*}$outside -min 0 $crossbar_inputs

# the return registers stand in the spine below the crossbar, up to 86 um
# away, and the top's side of a response took up to 484 ps in flat timing,
# the bank's up to 219 ps (run 20)
set crossbar_outputs [get_ports {rsp_* ready sweep_due}]
set_output_delay {*}$outside -max 530 $crossbar_outputs
set_output_delay {*}$outside -min 0 $crossbar_outputs

# scan_out is driven by the last register of a chain, which still toggles
# here, so it keeps its budget and hold check. The top's side took up to
# 422 ps in flat timing and the bank up to 242 ps (run 20).
set_output_delay {*}$outside -max 500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
