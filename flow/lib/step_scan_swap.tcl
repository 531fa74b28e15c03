source [file join [file dirname [info script]] common.tcl]

flow::load_stage floorplan
source $flow::root/flow/scan/swap.tcl
global_connect
flow::save_stage scan_swap
