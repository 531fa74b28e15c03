source [file join [file dirname [info script]] common.tcl]

flow::load_stage scan_swap
set blockages [flow::placement_blockages]
flow::placement_regions
global_placement -timing_driven -routability_driven -density $place_density
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
flow::save_stage global_place
