set design hdr_pipe
set macro_lefs [list $flow::platform/lef/fakeram7_64x256.lef]

# the memory view is typical only, and the constraints derate it
proc flow::macro_libraries {corner} {
  return [list $flow::platform/lib/NLDM/fakeram7_64x256.lib]
}

set top_signal_layer M6

# floorplan
set utilization 0.52

# 4 um beside the pin edges, where 256 data pins on every M4 track turn into
# the cells
set macro_halo {4.0 2.0}
set stack_gap 0.288
set core_margin 1.08
set pin_layers(horizontal) M4
set pin_layers(vertical) {M3 M5}

# the stream pins stand at least four tracks apart. Packed as the pin placer
# put them, on every track of M3 and M5 over 8 um of the south edge, global
# routing overflowed above them after the clock tree.
set pin_spacing_tracks 4

# placement
set place_density 0.58

# density limits for global placement
# The port buffers of the stream pins left 3 to 7 gcell edges above the south
# edge over at full density, and the rows along each stack's pin edge 1 to 3
# after the clock tree. With a strip of 6 um the M3 edges just beyond it were
# 3 tracks over after the tree in release 2.1's first builds, so the strip is
# 9 um wide. Above the strip, the middle third holds the edit
# window, whose select cells, buffered select lines and clock leaves left 1 to
# 7 M2 and M4 edges over after the tree at 833 ps.
set south_strip 12.0
set pin_strip 9.0
set edit_band 20.0
proc flow::placement_blockages {} {
  lassign $::macro_halo halo_x halo_y
  set west [expr {[flow::microns [[[flow::find_macro u_dly2] getBBox] xMax]] + $halo_x}]
  set east [expr {[flow::microns [[[flow::find_macro u_dly3] getBBox] xMin]] - $halo_x}]
  set core [[flow::block] getCoreArea]
  set south [flow::microns [$core yMin]]
  set north [flow::microns [$core yMax]]
  set strip_top [expr {$south + $::south_strip}]
  set third [expr {($east - $west) / 3}]
  return [list \
    [create_blockage -region [list $west $south $east $strip_top] -max_density 50] \
    [create_blockage -region [list [expr {$west + $third}] $strip_top [expr {$east - $third}] [expr {$strip_top + $::edit_band}]] -max_density 55] \
    [create_blockage -region [list $west $strip_top [expr {$west + $::pin_strip}] $north] -max_density 60] \
    [create_blockage -region [list [expr {$east - $::pin_strip}] $strip_top $east $north] -max_density 60]]
}

# the wide and-or cells of the parse and edit selects have six to eight pins
# on M1, and where they cluster above the south strip single M2 and M3 edges
# overflowed after the clock tree. Each keeps two sites free on both sides.
set placement_padding {{AO332x* AO333x* AO222x* AO221x* AO32x* AO33x* OA332x* OA333x* OA331x* OA33x*} 2}

# Once the tree stands, each stream input's port buffer takes the first of
# these cells that brings its register to the hold margin with setup kept,
# and is then held. Release 2.4's hold repair sized 401 port buffers into
# delay cells. With func and shift repaired as scenes it put a delay cell
# after each port buffer instead, and the two cells of every input along the
# south edge took the static drop to 1.10% (run 43).
set stream_delay_cells {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R}
proc flow::size_port_delays {} {
  set sized 0
  foreach port [get_ports {hin_valid hin_last hin_data* hin_desc*}] {
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"]
    if {[llength $loads] != 1} continue
    set buffer [get_cells -of_objects $loads]
    if {![string match input* [get_full_name $buffer]]} continue
    set output [get_pins -of_objects $buffer -filter "direction == output"]
    set ends [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]
    if {[llength $ends] == 0} continue
    set chosen ""
    foreach master $::stream_delay_cells {
      replace_cell $buffer $master
      set hold [tcl::mathfunc::min {*}[lmap pin $ends { get_property $pin slack_min }]]
      set setup [tcl::mathfunc::min {*}[lmap pin $ends { get_property $pin slack_max }]]
      if {$setup < 0} break
      set chosen $master
      if {$hold >= $::hold_margin} break
    }
    if {$chosen eq ""} {
      set chosen [lindex $::stream_delay_cells 0]
    }
    replace_cell $buffer $chosen
    set_dont_touch $buffer
    if {$chosen ne [lindex $::stream_delay_cells 0]} {
      incr sized
    }
  }
  puts "clock: $sized stream input port buffers sized into delay cells"
}

# clock tree and repair
# repair may swap to SLVT, within the 25% share
set slvt_repair 1
set clock_skew_limit 30
set hold_margin 10
set route_hold_margin 5

# routing
# M5 and M6 are under a quarter used, so a tenth of them is held back, as in
# the bank and the top. With 15% one M4 edge in the edit window stayed over
# after the tree.
set route_adjustment(pins) 0.25
set route_adjustment(upper) 0.10
