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

# the header streams pass through the top's port buffers to its south pins,
# so they carry the top's budgets plus the buffers, the strip's wires and the
# top's hold cells. In flat timing at SS the top's side took up to 537 ps on
# the inputs (run 07). hout_ready reaches the output register's load enables
# in the same cycle, so it keeps more of the period.
set stream_inputs [get_ports {hin_valid hin_last hin_data* hin_desc*}]
set_input_delay {*}$outside -max 520 $stream_inputs
set_input_delay {*}$outside -max 520 [get_ports hout_ready]

# the top drives these pins through its own port buffers with no register
# between, and in flat timing at FF they arrive up to 6 ps before this
# partition's mean clock arrival (run 07), so the partition pads them for
# 15 ps of early arrival
set_input_delay {*}$outside -min -10 [get_ports {hin_valid hin_last hin_data* hin_desc* hout_ready}]

# the top's port buffer adds at least 10 ps at FF before the slice's pin, so
# the slice's own hold requirement is left to the top's repair. With 0 here
# both levels padded the same outputs, and a stream output took a delay cell
# at each level, about 100 ps at SS. With one, the top's side took up to
# 618 ps in flat timing (run 07).
set stream_outputs [get_ports {hin_ready hout_valid hout_last hout_data* hout_desc*}]
set_output_delay {*}$outside -max 620 $stream_outputs
set_output_delay {*}$outside -min -10 $stream_outputs

# both ends of every north port are registers, so the top keeps 600 ps for its
# register, wire and repeaters and the pipeline gets the remaining 370 ps
set crossbar_inputs [get_ports {rst bank_ready sweep_due xbar_error rsp_*}]
set_input_delay {*}$outside -max 470 $crossbar_inputs
set_input_delay {*}$outside -min 0 $crossbar_inputs

# a request runs up to 224 um to the crossbar and through the bank select
# before its register, and its top side took 648 ps in flat timing (run 07),
# so the top keeps 700 ps. The pipeline's request registers stand by the pins
# and used 118 ps of their 370 ps.
set crossbar_outputs [get_ports {sweep_limit* req_* upd_*}]
set_output_delay {*}$outside -max 590 $crossbar_outputs
set_output_delay {*}$outside -min 0 $crossbar_outputs

# scan is timed at speed so that the shift paths get hold repair. The slice's
# scan pins stand on its west edge, 237 um of wire from this partition's
# scan_in pins and 155 um from its scan_out pins, and with the 200 ps outside
# the slice the top's side took up to 454 ps into scan_in and 442 ps out of
# scan_out in flat timing (run 08). So the top keeps 550 ps of both, and this
# partition used at most 236 ps of scan_in and 353 ps of scan_out. scan_en
# keeps 450 ps, of which the top used 388 ps and this partition 413 ps of its
# 520 ps.
set_input_delay {*}$outside -max 380 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$outside -max 480 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 480 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
