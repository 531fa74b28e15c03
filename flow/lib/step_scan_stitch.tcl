source [file join [file dirname [info script]] common.tcl]

flow::load_stage global_place
source $flow::root/flow/scan/stitch.tcl
global_connect
flow::save_stage scan_stitch
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $flow::build/scan_stitch.v
