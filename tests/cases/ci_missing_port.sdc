source constraints/hdr_pipe.func.sdc

# hdr_pipe has no port of this name, so the flow check must fail
set_input_delay -clock clk -max 450 [get_ports hin_parity]
