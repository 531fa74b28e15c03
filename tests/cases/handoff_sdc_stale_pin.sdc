# generated-by: scripts/handoff_sdc.tcl from an older layout of the bank
create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [get_clocks clk]

# a register that the hand-off netlist does not have
set outside [list -clock clk -reference_pin [get_pins {u_update.s9_stale$_DFF_P_/CLK}]]
set_input_delay {*}$outside -max 600 [get_ports {rst req_* meter_time* sweep_limit*}]
