# a gate inside u_bank3 moved from behind the port buffer onto req_valid
# itself, so the port no longer ends at a buffer of its own. The gate then
# drives from the port's own wire, which may cost the whole design's setup
# a few ps as well.
set port_net [get_nets u_bank3/req_valid]
set port_buffer [get_cells -of_objects [get_pins -of_objects $port_net -filter "direction == input && is_hierarchical == 0"]]
set buffered [get_nets -of_objects [get_pins -of_objects $port_buffer -filter "direction == output"]]
set load [lindex [get_pins -of_objects $buffered -filter "direction == input && is_hierarchical == 0"] 0]
disconnect_pin $buffered $load
connect_pin $port_net $load
