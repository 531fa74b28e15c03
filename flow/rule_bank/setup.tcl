set design rule_bank
set macro_lefs [list $flow::platform/lef/fakeram_256x128.lef]
set macro_libs [list $flow::platform/lib/NLDM/fakeram_256x128.lib]
set top_signal_layer M6

# floorplan
set utilization 0.52
set channel_width 12.0

# half a channel in x, so that the channels between facing pairs get no rows
set macro_halo {6.0 2.0}
set port_column 16.2

# The band carries every signal between the pair channels and the port
# column, so it keeps 100 rows even while the cell area is small. With 60
# rows global routing overflowed under the action and key macros.
set min_band 27.0
set core_margin 1.08
set pin_layers(horizontal) M4
set pin_layers(vertical) {M3 M5}

# placement
set place_density 0.65
