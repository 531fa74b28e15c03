set design rule_bank
set macro_lefs [list $flow::platform/lef/fakeram_256x128.lef]

# the memory view is typical only, and the constraints derate it
proc flow::macro_libraries {corner} {
  return [list $flow::platform/lib/NLDM/fakeram_256x128.lib]
}

set top_signal_layer M6

# floorplan
set utilization 0.52

# rows stand beside every pin edge, in three columns between the pairs and
# the port column at T, shared out by the size of the unit that each holds
set column_weights {update 0.43 action 0.23 key 0.16 port 0.18}

# wires between the columns cross the macros on M6 and run along the strips
# above and below them on M2 and M4, which the macros block. With rows in a
# band below the macros, the band filled with cells and overflowed global
# routing by 19 tracks, and with no strip 5 to 11 edges at the macro edges did.
set macro_halo {2.0 3.78}
set sram_grid_halo $macro_halo

# M5 pairs at both ends of every column, at most 1.35 um apart over the
# update and action columns and 5.4 um over the key and port columns. On the
# platform's single 5.4 um pitch the action and key columns had one pair each,
# and the bank's worst static drop lay in their rails. The written refill's
# product rows, in the update and action columns, draw 0.1 to 0.2 mA a cell at
# the timer's default activity, and at 5.4 um their drop reached 1.5% (run 37).
set column_strap_pitch {1.35 1.35 5.4 5.4}

# the memories' address, enable and clock pins stand at the top of the
# macros, and their nets run along the edge above them. With the macros
# against the core edge, 7 gcell edges there overflowed global routing.
set top_gap 2.16
set core_margin 1.08
set pin_layers(horizontal) M4
set pin_layers(vertical) {M3 M5}

# the port pins stand at least two M4 tracks apart. Packed on every track,
# global routing left two M6 edges over beside them after the clock tree.
set pin_spacing_tracks 2

# the lowest port pins stand 6 um from the corner, away from where the spine
# meets the gap between the bank rows at the top
set pin_corner_gap 6.0

# placement
set place_density 0.70

# clock tree and repair
# repair may swap to SLVT, within the 25% share
set slvt_repair 1
# the tree is built to 25 ps, below the plan's 30 ps, because at 30 ps
# sign-off read 29.4 ps of skew and the setup slack was 4.6 ps, and at 25 ps
# 26.1 ps and 20.7 ps
set clock_skew_limit 25
# the ECO sizes the routed tree's cells where its registers spread wider,
# keeping 12 ps of setup
set balanced_tree 1
set clock_setup_floor 12

# repair may resize an input's port buffer but puts nothing between the port
# and it. With the tree at 25 ps, setup repair drove meter_time[8] from a pair
# of inverters, and the port had no buffer of its own.
set hold_port_nets 1

# hold is repaired to 10 ps behind the tree and to 5 ps on the global routes,
# where the margin covers what flat timing reads worse than the partition
# alone (4 to 6 ps)
set hold_margin 10
set route_hold_margin 5

# routing
# over the macros M5 and M6 carry only the wires between the columns, so
# fewer of their tracks are held back than at the other levels. At 15%, 1 to
# 3 edges at the macro edges overflowed after the clock tree, and at 10% with
# the memory clock gates an M6 edge over K0 near the lowest port pins kept 2
# tracks over.
set route_adjustment(pins) 0.25
set route_adjustment(upper) 0.05
