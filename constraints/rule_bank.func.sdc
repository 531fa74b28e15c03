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

# both ends of every spine port are registers, so the top keeps 600 ps for its
# register, wire and repeaters and the bank gets the remaining 370 ps
set crossbar_inputs [get_ports {rst req_* meter_time* sweep_limit*}]
set_input_delay {*}$outside -max 500 $crossbar_inputs
set_input_delay {*}$outside -min 0 $crossbar_inputs

# the return registers stand in the spine below the crossbar, up to 86 um
# away, and the top's side of a response took 610 ps in flat timing (run 07),
# so the top keeps 650 ps and the bank 320 ps
set crossbar_outputs [get_ports {rsp_* ready sweep_due}]
set_output_delay {*}$outside -max 540 $crossbar_outputs
set_output_delay {*}$outside -min 0 $crossbar_outputs

# scan is timed at speed so that the shift paths get hold repair. The slice's
# scan pins stand on its west edge, 230 to 325 um of wire from a bank's scan
# pins on the spine (261 to 290 um from scan_in), and with the 200 ps outside
# the slice the top's side took up to 590 ps into scan_in and 536 ps out of
# scan_out in flat timing (run 08). So the top keeps 650 ps of scan_in (the
# bank used at most 217 ps) and 600 ps of scan_out (the bank used at most 323
# ps). scan_en keeps 450 ps, of which the top's buffer tree used 381 ps and
# the bank's own 431 ps of its 520 ps.
set_input_delay {*}$outside -max 440 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$outside -max 540 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
