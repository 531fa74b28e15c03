source [file join [file dirname [info script]] common.tcl]

flow::load_stage scan_stitch
set block [flow::block]
set dbu [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# clock and scan enable of the spare flip-flops
set clock_ports [lmap port [get_property [all_clocks] sources] {get_full_name $port}]
if {[llength $clock_ports] != 1} {
  error "spares: [llength $clock_ports] clock ports ($clock_ports), the spare flops need exactly one"
}
set clock_net [[$block findBTerm [lindex $clock_ports 0]] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$clock_net eq "NULL" || $scan_enable eq "NULL"} {
  error "spares: no net on [lindex $clock_ports 0] or scan_en"
}

# row segments, and the fixed cells already in each row
set row_segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_segments [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient]]
}
set taken [dict create]
foreach inst [$block getInsts] {
  if {[flow::is_macro $inst] || ![$inst isFixed]} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# a cell goes on the free sites nearest the point, in the orientation of
# its row, and stays there: FIRM keeps it out of detailed placement
proc spare_place {inst x y} {
  global row_segments taken site_width
  set width [[$inst getMaster] getWidth]
  set best {}
  set best_distance inf
  foreach segment $row_segments {
    lassign $segment x1 y1 x2 y2 orient
    set dy [expr {abs(($y1 + $y2) / 2 - $y)}]
    if {$dy >= $best_distance} continue
    set spans [expr {[dict exists $taken $y1] ? [dict get $taken $y1] : {}}]
    set starts [list [expr {$x - $width / 2}]]
    foreach span $spans {
      lappend starts [lindex $span 1] [expr {[lindex $span 0] - $width}]
    }
    foreach start $starts {
      set start [expr {$x1 + round(double($start - $x1) / $site_width) * $site_width}]
      set last [expr {$x1 + (($x2 - $x1 - $width) / $site_width) * $site_width}]
      set start [expr {max($x1, min($start, $last))}]
      if {$start + $width > $x2} continue
      set free 1
      foreach span $spans {
        if {$start < [lindex $span 1] && $start + $width > [lindex $span 0]} {
          set free 0
          break
        }
      }
      set distance [expr {abs($start + $width / 2 - $x) + $dy}]
      if {$free && $distance < $best_distance} {
        set best [list $start $y1 $orient]
        set best_distance $distance
      }
    }
  }
  if {![llength $best]} {
    error "spares: no free sites for [$inst getName]"
  }
  lassign $best start row_y orient
  $inst setOrient $orient
  $inst setLocation $start $row_y
  $inst setPlacementStatus FIRM
  dict lappend taken $row_y [list $start [expr {$start + $width}]]
}

# one cluster of the level's mix around a point in um, with a tie pair of
# its own. NAND, AOI and inverter inputs are tied low and NOR, OAI and
# buffer inputs high, so that every spare holds its series stack off.
proc spare_cluster {name x y} {
  global block dbu spare_mix
  set db [ord::get_db]
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  set ties {}
  foreach {level master pin} {lo TIELOx1_ASAP7_75t_R L hi TIEHIx1_ASAP7_75t_R H} {
    set net [odb::dbNet_create $block spare_${name}_$level]
    set tie [odb::dbInst_create $block [$db findMaster $master] spare_${name}_tie$level]
    spare_place $tie $x $y
    [$tie findITerm $pin] connect $net
    $tie setDoNotTouch 1
    dict set ties $level $net
  }
  dict for {master count} $spare_mix {
    set kind [string tolower [regsub {x[0-9p]+_ASAP7_75t_[A-Z]+$} $master ""]]
    set net [dict get $ties [expr {[regexp {^(NOR|OAI|BUF)} $master] ? "hi" : "lo"}]]
    for {set i 0} {$i < $count} {incr i} {
      set inst [odb::dbInst_create $block [$db findMaster $master] spare_${name}_${kind}_$i]
      spare_place $inst $x $y

      # a flop is clocked from the root, so that the tree builder takes it as
      # a sink, and it gets no dont_touch, which would stop the tree builder.
      # Its scan input is wired once every cluster stands.
      if {[[$inst getMaster] isSequential]} {
        [$inst findITerm D] connect [dict get $ties lo]
        [$inst findITerm SE] connect $::scan_enable
        [$inst findITerm CLK] connect $::clock_net
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $net
        }
      }
      $inst setDoNotTouch 1
    }
  }
  dict for {level net} $ties {
    $net setDoNotTouch 1
  }
}

proc spare_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the one scan input that a chain net feeds, a flop's SI or a chain's tail
proc spare_scan_load {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getName] eq "SI" || [string match scan_end_* [[$iterm getInst] getName]]} {
      lappend found $iterm
    }
  }
  if {[llength $found] > 1} {
    error "spares: [$net getName] feeds [llength $found] scan inputs"
  }
  return [lindex $found 0]
}

# bounding box of the rows within a window, clipped to it, in dbu
proc rows_box {wx1 wy1 wx2 wy2} {
  global row_segments
  set left inf
  set right -inf
  set bottom inf
  set top -inf
  foreach segment $row_segments {
    lassign $segment sx1 sy1 sx2 sy2
    if {$sx2 <= $wx1 || $sx1 >= $wx2 || $sy2 <= $wy1 || $sy1 >= $wy2} continue
    set left [expr {min($left, max($sx1, $wx1))}]
    set right [expr {max($right, min($sx2, $wx2))}]
    set bottom [expr {min($bottom, max($sy1, $wy1))}]
    set top [expr {max($top, min($sy2, $wy2))}]
  }
  if {$left == inf} {
    error "spares: no rows within $wx1 $wy1 $wx2 $wy2"
  }
  return [list $left $bottom $right $top]
}

# clusters evenly up the rows between two macros, or east of the first
# one to the core edge when the second is empty
proc spare_column {name west east count} {
  global dbu
  set core [[flow::block] getCoreArea]
  set x1 [[[flow::find_macro $west] getBBox] xMax]
  set x2 [expr {$east eq "" ? [$core xMax] : [[[flow::find_macro $east] getBBox] xMin]}]
  lassign [rows_box $x1 [$core yMin] $x2 [$core yMax]] left bottom right top
  set pitch [expr {double($top - $bottom) / $count}]
  for {set i 0} {$i < $count} {incr i} {
    spare_cluster $name$i [expr {($left + $right) / 2.0 / $dbu}] [expr {($bottom + ($i + 0.5) * $pitch) / $dbu}]
  }
}

# clusters at the middles of a columns x rows grid over all the rows
proc spare_grid {name columns rows} {
  global dbu
  set core [[flow::block] getCoreArea]
  lassign [rows_box [$core xMin] [$core yMin] [$core xMax] [$core yMax]] left bottom right top
  set dx [expr {double($right - $left) / $columns}]
  set dy [expr {double($top - $bottom) / $rows}]
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      spare_cluster ${name}${row}_$column [expr {($left + ($column + 0.5) * $dx) / $dbu}] \
        [expr {($bottom + ($row + 0.5) * $dy) / $dbu}]
    }
  }
}

# a cluster at the middle of the rows beside a macro, on one side of it and
# within its extent, up to the next macro or the core edge
proc spare_beside {name macro side} {
  global dbu
  set box [[flow::find_macro $macro] getBBox]
  set core [[flow::block] getCoreArea]
  switch $side {
    west {set window [list [$core xMin] [$box yMin] [$box xMin] [$box yMax]]}
    east {set window [list [$box xMax] [$box yMin] [$core xMax] [$box yMax]]}
    south {set window [list [$box xMin] [$core yMin] [$box xMax] [$box yMin]]}
    north {set window [list [$box xMin] [$box yMax] [$box xMax] [$core yMax]]}
  }
  lassign $window wx1 wy1 wx2 wy2
  foreach inst [[flow::block] getInsts] {
    if {![flow::is_macro $inst]} continue
    set other [$inst getBBox]
    if {[$other xMax] <= $wx1 || [$other xMin] >= $wx2 || [$other yMax] <= $wy1 || [$other yMin] >= $wy2} continue
    switch $side {
      west {set wx1 [expr {max($wx1, [$other xMax])}]}
      east {set wx2 [expr {min($wx2, [$other xMin])}]}
      south {set wy1 [expr {max($wy1, [$other yMax])}]}
      north {set wy2 [expr {min($wy2, [$other yMin])}]}
    }
  }
  lassign [rows_box $wx1 $wy1 $wx2 $wy2] left bottom right top
  spare_cluster $name [expr {($left + $right) / 2.0 / $dbu}] [expr {($bottom + $top) / 2.0 / $dbu}]
}

# middle of a unit's flip-flops, which keep the RTL's hierarchical names
proc unit_center {pattern} {
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  foreach inst [[flow::block] getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  if {!$count} {
    error "spares: no cell matches $pattern"
  }
  return [list [flow::microns [expr {$sum_x / $count}]] [flow::microns [expr {$sum_y / $count}]]]
}

# a unit's flip-flops split in four at their median x and y, with a cluster
# at the middle of each quarter
proc spare_unit {name pattern} {
  set points {}
  foreach inst [[flow::block] getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    set box [$inst getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {[llength $points] < 4} {
    error "spares: [llength $points] cells match $pattern"
  }
  set middle_x [lindex [lsort -integer -index 0 $points] [expr {[llength $points] / 2}] 0]
  set middle_y [lindex [lsort -integer -index 1 $points] [expr {[llength $points] / 2}] 1]
  set quarters [dict create]
  foreach point $points {
    lassign $point x y
    dict lappend quarters [expr {($x >= $middle_x) + 2 * ($y >= $middle_y)}] $point
  }
  foreach quarter [lsort [dict keys $quarters]] {
    set members [dict get $quarters $quarter]
    set x [expr {[tcl::mathop::+ {*}[lmap point $members {lindex $point 0}]] / double([llength $members])}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $members {lindex $point 1}]] / double([llength $members])}]
    spare_cluster $name$quarter [flow::microns $x] [flow::microns $y]
  }
}

source $flow::level_dir/spares.tcl

# each spare flop joins the chain of the stitched flop nearest to it, right
# after that flop, so that its scan hops stay short until the re-stitch by
# clock leaf orders the chain again
set chain_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    lappend chain_flops [list $inst {*}[spare_center $inst]]
  }
}
set spare_flops 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
  lassign [spare_center $inst] x y
  set nearest ""
  set nearest_distance inf
  foreach flop $chain_flops {
    set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
    if {$distance < $nearest_distance} {
      set nearest [lindex $flop 0]
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    error "spares: no stitched flop for [$inst getName]"
  }
  set link [[$nearest findITerm QN] getNet]
  set next [spare_scan_load $link]
  if {$next eq ""} {
    error "spares: [$nearest getName] drives no scan input"
  }
  $next disconnect
  [$inst findITerm SI] connect $link
  set output [odb::dbNet_create $block "[$inst getName]_scan"]
  [$inst findITerm QN] connect $output
  $next connect $output
  incr spare_flops
}

# chains of the level traced again. A spare flop changes its chain's
# parity, so the tail cell becomes an inverter on an odd chain and a buffer
# on an even one, and scan_out still repeats scan_in.
set lengths {}
foreach port [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$port getName] -> index]} continue
  set net [$port getNet]
  set length 0
  set tail ""
  while {$net ne "NULL"} {
    set load [spare_scan_load $net]
    if {$load eq ""} break
    set inst [$load getInst]
    if {[string match scan_end_* [$inst getName]]} {
      set tail $inst
      break
    }
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  if {$tail eq ""} {
    if {$length} {
      error "spares: chain $index stops after $length flops"
    }
    continue
  }
  if {[$tail getName] ne "scan_end_$index"} {
    error "spares: chain $index ends at [$tail getName]"
  }
  set tail_master [expr {$length % 2 ? "INVx4_ASAP7_75t_R" : "BUFx4_ASAP7_75t_R"}]
  if {[[$tail getMaster] getName] ne $tail_master} {
    $tail swapMaster [[ord::get_db] findMaster $tail_master]
  }
  lappend lengths "$index:$length"
}
puts "spares: $spare_flops spare flops on the chains, index:length [lsort -dictionary $lengths]"
global_connect

set cells 0
set area 0.0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set master [$inst getMaster]
  incr cells
  set area [expr {$area + [flow::microns [$master getWidth]] * [flow::microns [$master getHeight]]}]
}
puts [format "spares: %d cells, %.2f um2, %.2f%% of the %.1f um2 of cells before them" \
  $cells $area [expr {100 * $area / ([flow::std_cell_area] - $area)}] [expr {[flow::std_cell_area] - $area}]]
flow::save_stage spares
