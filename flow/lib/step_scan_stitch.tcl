source [file join [file dirname [info script]] common.tcl]

flow::load_stage global_place
source $flow::root/flow/scan/stitch.tcl
flow::save_stage scan_stitch
