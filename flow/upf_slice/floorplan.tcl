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

# Stream and timestamp port buffers are put in here and fixed, so that
# neither placement nor repair moves them (repair may still size them). A
# stream input's buffer stands in the row under hdr_pipe's pin that it feeds,
# so it drives only a short wire; the pin's long wire is the driver's outside
# the slice. A stream output's buffer and a timestamp input's stand beside
# the slice's pin. Left to the clock step's repair, these buffers moved from
# build to build and their output wires ran from 3,111 to 7,170 um (run 35).
# Each takes a slot of eight sites, room for sizing up to BUFx5.
set port_buffer_cell BUFx2_ASAP7_75t_R
set port_buffer_slot 8
proc flow::port_buffers {} {
  set block [flow::block]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set slot [expr {$::port_buffer_slot * $site_width}]
  set pipe_box [[flow::find_macro u_hdr_pipe] getBBox]
  set dbu [$block getDbUnitsPerMicron]

  # occupied spans of each row, taps first
  set rows {}
  foreach row [$block getRows] {
    lappend rows $row
    set used($row) {}
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {NONE UNPLACED} && ![flow::is_macro $inst]} {
      set box [$inst getBBox]
      foreach row [flow::rows_at $rows [$box yMin]] {
        lappend used($row) [list [$box xMin] [$box xMax]]
      }
    }
  }

  set placed 0
  set wire 0
  foreach port [lsort -dictionary [flow::ports hin_* hout_* ts_ns*]] {
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} continue
    set pin_box [$bterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {[$bterm getIoType] eq "INPUT"} {
      set buffer [insert_buffer -buffer_cell $::port_buffer_cell -net [$net getName] \
        -buffer_name input -net_name port_input]
      set block_pins {}
      foreach iterm [[[$buffer getFirstOutput] getNet] getITerms] {
        if {[[$iterm getInst] getName] eq [[flow::find_macro u_hdr_pipe] getName]} {
          lappend block_pins $iterm
        }
      }
      if {[llength $block_pins] == 1} {
        set target_x [lindex [[lindex $block_pins 0] getAvgXY] 1]
        set target_y [$pipe_box yMin]
      } else {
        set target_x $pin_x
        set target_y $pin_y
      }
    } else {
      set buffer [insert_buffer -buffer_cell $::port_buffer_cell -net [$net getName] \
        -buffer_name port_buffer -net_name port_output]
      set target_x $pin_x
      set target_y $pin_y
    }

    # the free slot nearest the target, in the rows within 10 um of it
    set best {}
    foreach row $rows {
      set row_box [$row getBBox]
      set row_y [expr {([$row_box yMin] + [$row_box yMax]) / 2}]
      set dy [expr {abs($row_y - $target_y)}]
      if {$dy > 10 * $dbu || [$row_box yMax] > [$pipe_box yMin] && $target_y == [$pipe_box yMin]} continue
      set x [flow::free_slot $used($row) [$row_box xMin] [$row_box xMax] $target_x $slot $site_width]
      if {$x eq ""} continue
      set cost [expr {abs($x + $slot / 2 - $target_x) + $dy}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $row $x]
      }
    }
    if {$best eq ""} {
      error "floorplan: no slot for the buffer of $port"
    }
    lassign $best cost row x
    set inst [$block findInst [get_full_name $buffer]]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    lappend used($row) [list $x [expr {$x + $slot}]]
    [$bterm getNet] setDoNotTouch 1
    incr placed
    set wire [expr {$wire + $cost}]
  }
  puts [format "floorplan: %d stream and timestamp port buffers fixed, %.1f um from their targets in all" \
    $placed [expr {double($wire) / $dbu}]]
}

proc flow::rows_at {rows y} {
  set found {}
  foreach row $rows {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax]} {
      lappend found $row
    }
  }
  return $found
}

# left edge of the free span of the given width nearest to x, on the sites
# of a row, or nothing
proc flow::free_slot {used row_min row_max x width site_width} {
  set spans [lsort -integer -index 0 $used]
  set gaps {}
  set start $row_min
  foreach span $spans {
    lassign $span x0 x1
    if {$x1 <= $row_min || $x0 >= $row_max} continue
    if {$x0 - $start >= $width} {
      lappend gaps [list $start $x0]
    }
    set start [expr {max($start, $x1)}]
  }
  if {$row_max - $start >= $width} {
    lappend gaps [list $start $row_max]
  }
  set best ""
  foreach gap $gaps {
    lassign $gap g0 g1
    set left [expr {$x - $width / 2}]
    set left [expr {min(max($left, $g0), $g1 - $width)}]
    set left [expr {$row_min + (($left - $row_min) / $site_width) * $site_width}]
    if {$left < $g0} {
      incr left $site_width
    }
    if {$left + $width > $g1} continue
    if {$best eq "" || abs($left + $width / 2 - $x) < abs($best + $width / 2 - $x)} {
      set best $left
    }
  }
  return $best
}
