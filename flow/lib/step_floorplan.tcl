source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] grid.tcl]

flow::load_netlist
source $flow::level_dir/floorplan.tcl

# taps, with rows cut back from the macros by their halos
lassign $macro_halo halo_x halo_y
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo_x \
  -halo_width_y $halo_y
flow::port_buffers

if {$design eq "upf_slice"} {
  flow::top_grid
} else {
  flow::partition_grid
}

set pin_spacing {}
if {[info exists pin_spacing_tracks]} {
  set pin_spacing [list -min_distance $pin_spacing_tracks -min_distance_in_tracks]
}
place_pins -hor_layers $pin_layers(horizontal) -ver_layers $pin_layers(vertical) {*}$pin_spacing

flow::report_utilization
flow::save_stage floorplan
