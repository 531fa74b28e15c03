source [file join [file dirname [info script]] common.tcl]

flow::load_stage scan_swap
global_placement -timing_driven -routability_driven -density $place_density
flow::save_stage global_place
