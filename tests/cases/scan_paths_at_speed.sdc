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

# scan is timed at speed so that the shift paths get hold repair. The slice's
# scan pins stand on its west edge, 230 to 325 um of wire from a bank's scan
# pins on the spine, and the top's side holds the 200 ps outside the slice.
# In flat timing the top's side took up to 444 ps into scan_in and 422 ps out
# of scan_out, and the bank up to 191 ps and 242 ps. scan_en runs through
# seven repeaters to the upper banks, where the top's side took up to 420 ps
# of 440 ps, and the bank's own tree 311 ps, so the top now keeps 455 ps
# (run 20).
set_input_delay {*}$outside -max 455 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$outside -max 540 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
