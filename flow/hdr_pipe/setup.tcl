set design hdr_pipe
set macro_lefs [list $flow::platform/lef/fakeram7_64x256.lef]

# the memory view is typical only, and the constraints derate it
proc flow::macro_libraries {corner} {
  return [list $flow::platform/lib/NLDM/fakeram7_64x256.lib]
}

set top_signal_layer M6

# floorplan
# The logic between the stacks is sized for 48%, not the planned 52%. At 52%
# and 50% single gcell edges in the logic overflowed global routing by a track.
set utilization 0.48

# 4 um beside the pin edges, where 256 data pins on every M4 track turn into
# the cells
set macro_halo {4.0 2.0}
set stack_gap 0.288
set core_margin 1.08
set pin_layers(horizontal) M4
set pin_layers(vertical) {M3 M5}

# placement
set place_density 0.65

# clock tree and repair
# Hold is repaired to 10 ps behind the tree and on the global routes. The
# top drives the stream inputs with no repeater and times them from its own
# mean clock arrival, which read 9 ps earlier at FF than this partition's.
# With 5 ps on the routes, hin_data missed hold at the top by 1.9 ps.
set clock_skew_limit 30
set hold_margin 10
set route_hold_margin 10

# routing
set route_adjustment(pins) 0.25
set route_adjustment(upper) 0.15
