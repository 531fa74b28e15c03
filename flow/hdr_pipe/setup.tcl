set design hdr_pipe
set macro_lefs [list $flow::platform/lef/fakeram7_64x256.lef]
set macro_libs [list $flow::platform/lib/NLDM/fakeram7_64x256.lib]
set top_signal_layer M6

# floorplan
set utilization 0.52

# 4 um beside the pin edges, where 256 data pins on every M4 track turn into
# the cells, because 2 um left the corners below them congested
set macro_halo {4.0 2.0}
set port_region 60.0
set end_column 16.2
set min_band 10.8
set core_margin 1.08
set pin_layers(horizontal) M4
set pin_layers(vertical) {M3 M5}

# placement
set place_density 0.65
