source constraints/hdr_pipe.func.sdc

# scan_out loses its output delay, so its endpoints go untimed
unset_output_delay -clock clk [get_ports scan_out*]
