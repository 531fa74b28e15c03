# the top's wire into one bank pin made 600 ps slow
set outside [get_pins -of_objects [get_nets -of_objects [get_pins u_bank3/req_addr[1]]] -filter "direction == output"]
set inside [get_pins -of_objects [get_nets u_bank3/req_addr[1]] -filter "direction == input && is_hierarchical == 0"]
set_assigned_delay -net -max -from $outside -to $inside 600
