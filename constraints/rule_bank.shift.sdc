create_clock -name clk -period 10000 [get_ports clk]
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

# scan at the test clock, where scan_en is timed as a signal, so that the
# shift, the capture edge and the change of scan_en itself are all checked.
# The top's side holds the slice's 200 ps outside and the wires to and from
# the slice's west edge, which took up to 444 ps at 833 ps (run 20).
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max 1000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 1000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
