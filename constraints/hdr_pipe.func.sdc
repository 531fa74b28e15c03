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

# the header streams pass through the top's port buffers to its south pins,
# so the top's side holds the slice's own I/O delays, the buffers, the strip's
# wires and the delay buffer in front of this partition's clock pin. In flat
# timing at SS the top's side took up to 488 ps on the inputs and this
# partition up to 273 ps, with one hold cell on each input (run 20). With the
# inputs padded for 15 ps of early arrival this partition's sign-off kept
# only 2.7 ps, while the top's side used 492 of its 520 ps (run 29), so the
# top gives 8 ps of its share.
# hout_ready reaches the output register's load enables in the same cycle.
set stream_inputs [get_ports {hin_valid hin_last hin_data* hin_desc*}]
set_input_delay {*}$outside -max 512 $stream_inputs
set_input_delay {*}$outside -max 512 [get_ports hout_ready]

# the top drives these pins through its own port buffers with no register
# between, and behind the top's delay buffer on this partition's clock pin
# they arrive before its mean clock arrival. At -5 ps flat hold across the
# boundary was 3.8 ps at FF (run 20), and at -10 ps 2.0 ps once the beat
# registers came 17 ps after this partition's mean (run 29), so the partition
# pads them for 15 ps.
set_input_delay {*}$outside -min -15 [get_ports {hin_valid hin_last hin_data* hin_desc* hout_ready}]

# a minimum output delay of -10 ps holds these outputs for 10 ps after this
# partition's clock, and the top repairs hold on its own side of them as well.
# The outputs leave this partition's output registers by one buffer and used
# up to 174 ps, and the top's side, which carries the slice's 500 ps output
# delay and the clock delay buffer, up to 562 ps in flat timing (run 20).
set stream_outputs [get_ports {hin_ready hout_valid hout_last hout_data* hout_desc*}]
set_output_delay {*}$outside -max 620 $stream_outputs
set_output_delay {*}$outside -min -10 $stream_outputs

# both ends of every north port are registers. The responses and the bank
# status come from the return registers in the spine, and the top's side took
# up to 301 ps in flat timing, this partition's up to 293 ps (run 20).
set crossbar_inputs [get_ports {rst bank_ready sweep_due xbar_error rsp_*}]
set_input_delay {*}$outside -max 470 $crossbar_inputs
set_input_delay {*}$outside -min 0 $crossbar_inputs

# a request runs up to 224 um to the crossbar and through the bank select
# before its register, and its top side took up to 458 ps in flat timing. The
# pipeline's request registers stand by the pins and used up to 170 ps of
# their 213 ps (run 20).
set crossbar_outputs [get_ports {sweep_limit* req_* upd_*}]
set_output_delay {*}$outside -max 590 $crossbar_outputs
set_output_delay {*}$outside -min 0 $crossbar_outputs

# scan_out is driven by the last register of a chain, which still toggles
# here, so it keeps its budget and hold check. The slice's scan pins are
# 155 um of wire away, and the top's side took up to 359 ps in flat timing
# and this partition up to 264 ps (run 20).
set_output_delay {*}$outside -max 480 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
