set design rule_bank
set macro_lefs [list $flow::platform/lef/fakeram_256x128.lef]

# the memory view is typical only, and the constraints derate it
proc flow::macro_libraries {corner} {
  return [list $flow::platform/lib/NLDM/fakeram_256x128.lib]
}

set top_signal_layer M6

# floorplan
set utilization 0.52
set channel_width 12.0

# Half a channel in x, so that the channels between facing pairs get no
# rows. Below the row, 4 um without cells take the wires that turn out of the
# channels along the band. With 2 um, 3 to 5 gcell edges at the mouth of the
# key channel overflowed global routing by a track.
set macro_halo {6.0 4.0}
set port_column 16.2

# The band carries every signal between the pair channels and the port
# column, so it keeps 100 rows even while the cell area is small. With 60
# rows global routing overflowed under the action and key macros.
set min_band 27.0

# The memories' clock, enable and address pins stand at the top of the
# macros, over 80 um from the band. Ten rows above the halo let their clock
# leaves and drivers stand beside them. Driven from the band, the clock pins'
# slew read 70 to 107 ps at TT, where sign-off allows 60.
set top_strip [expr {4.0 + 10 * 0.27}]
set core_margin 1.08
set pin_layers(horizontal) M4
set pin_layers(vertical) {M3 M5}

# placement
# The band's rows are under a third full, so the cells may spread over its
# whole height. At 0.65 they crowded the mouths of the channels, and five
# gcell edges there overflowed global routing.
set place_density 0.45

# clock tree and repair
# Hold is repaired to 10 ps behind the tree and to 5 ps on the global routes,
# where the margin covers what flat timing reads worse than the partition
# alone (4 to 6 ps).
set clock_skew_limit 30
set hold_margin 10
set route_hold_margin 5

# routing
set route_adjustment(pins) 0.25
set route_adjustment(upper) 0.15
