# the slice keeps the outline and pins of its abstract, so that either speed
# grade fits the same place in the chip
set abstract_pins {}
set channel [open [file join $flow::root $pin_table]]
foreach line [split [read $channel] "\n"] {
  switch [lindex $line 0] {
    size {
      lassign [lrange $line 1 2] die_width die_height
    }
    pin {
      lappend abstract_pins [lrange $line 1 end]
    }
  }
}
close $channel

# the partitions from their abstracts, with the spine taking the width that
# the banks leave
lassign [flow::master_size rule_bank] bank_width bank_height
lassign [flow::master_size hdr_pipe] pipe_width pipe_height
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
set spine_width [expr {$core_width - 2 * $bank_width}]
if {$spine_width < $min_spine_width} {
  error [format "floorplan: banks of %.3f um leave a spine of %.3f um, less than %.1f um" $bank_width $spine_width $min_spine_width]
}

# place_macro moves a block up to one M4 pitch to bring its pins on track,
# so each bank row keeps that much room above it
set track_shift 0.048
set stacked [expr {$port_strip + $pipe_height + $channel_height + 2 * ($bank_height + $track_shift)}]
if {$stacked > $core_height} {
  error [format "floorplan: the stack needs %.3f um of the core's %.3f um" $stacked $core_height]
}
flow::outline $core_width $core_height $core_margin

# height beyond the stack goes to the crossbar between the bank rows
set gap [expr {$core_height - $stacked}]
puts [format "aspect %.3f, spine %.3f um, spare height %.2f um at the crossbar" [expr {$core_width / $core_height}] $spine_width $gap]

# banks on both sides of the spine, mirrored so that every port edge faces
# the spine and the inner half of it, which carries the pins, faces the crossbar
set left $core_margin
set right [expr {$core_margin + $core_width - $bank_width}]
set lower [expr {$core_margin + $port_strip + $pipe_height + $channel_height}]
set upper [expr {$core_margin + $core_height - $bank_height - $track_shift}]
set pipe_x [expr {$core_margin + ($core_width - $pipe_width) / 2}]
foreach {name x y orient} [list \
  u_bank0 $left $upper R0 \
  u_bank1 $right $upper MY \
  u_bank2 $left $lower MX \
  u_bank3 $right $lower R180 \
  u_hdr_pipe $pipe_x [expr {$core_margin + $port_strip}] R0] {
  set inst [flow::find_macro $name]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# the height left over from the stack lies between the bank rows, a gap too
# thin to route in. Global routing took it for one or two M4 tracks where it
# meets the spine, and overflowed there after the clock tree, so it is
# blocked on every routing layer over the banks' width. The grid is built
# first: with the M7 blockage in place, pdngen cut the straps over the gap and
# left the upper banks off the supplies.
set gap_bottom [expr {$lower + $bank_height}]
set gap_top $upper
set gap_columns [list $core_margin [expr {$core_margin + $bank_width}] $right [expr {$right + $bank_width}]]
proc flow::routing_obstructions {} {
  set block [flow::block]
  set dbu [$block getDbUnitsPerMicron]
  set tech [[ord::get_db] getTech]
  foreach {west east} $::gap_columns {
    foreach layer_name {M2 M3 M4 M5 M6 M7} {
      odb::dbObstruction_create $block [$tech findLayer $layer_name] \
        [expr {round($west * $dbu)}] [expr {round($::gap_bottom * $dbu)}] [expr {round($east * $dbu)}] [expr {round($::gap_top * $dbu)}]
    }
  }
  puts [format "floorplan: %.3f um between the bank rows blocked over the banks' width" [expr {$::gap_top - $::gap_bottom}]]
}

# every signal pin where the abstract has it: the header streams on the south
# edge below hdr_pipe, clock, reset, timestamp and scan on the west edge
set placed 0
foreach pin $abstract_pins {
  lassign $pin name direction layer x1 y1 x2 y2
  if {$direction eq "INOUT"} continue
  place_pin -pin_name $name -layer $layer \
    -location [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]] \
    -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
  incr placed
}
if {$placed != [llength [get_ports *]]} {
  error "floorplan: $placed of [llength [get_ports *]] ports placed from $pin_table"
}

# place_pin rounds a pin's centre to the database grid, which made the 69 nm
# pins on the west edge 70 nm long, so every shape is set to the table's
set tech [[ord::get_db] getTech]
set dbu [[flow::block] getDbUnitsPerMicron]
set reshaped 0
foreach pin $abstract_pins {
  lassign $pin name direction layer x1 y1 x2 y2
  if {$direction eq "INOUT"} continue
  set box [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
  foreach bpin [[[flow::block] findBTerm $name] getBPins] {
    set shapes [$bpin getBoxes]
    if {[llength $shapes] != 1} {
      error "floorplan: pin $name has [llength $shapes] shapes"
    }
    set shape [lindex $shapes 0]
    if {[list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] ne $box} {
      odb::dbBox_destroy $shape
      odb::dbBox_create $bpin [$tech findLayer $layer] {*}$box
      incr reshaped
    }
  }
}
puts "floorplan: $reshaped pin shapes set to the table's"
puts "floorplan: $placed pins placed from $pin_table"
