set design hdr_pipe
set macro_lefs [list $flow::platform/lef/fakeram7_64x256.lef]
set macro_libs [list $flow::platform/lib/NLDM/fakeram7_64x256.lib]
set top_signal_layer M6

# floorplan
# The logic between the stacks is sized for 48%, not the planned 52%. At 52%
# and 50% single gcell edges in the logic overflowed global routing by a track.
set utilization 0.48

# 4 um beside the pin edges, where 256 data pins on every M4 track turn into
# the cells
set macro_halo {4.0 2.0}
set core_margin 1.08
set pin_layers(horizontal) M4
set pin_layers(vertical) {M3 M5}

# placement
set place_density 0.65
