# targets of the floorplan and scan plan, level by level
set targets {
  rule_bank {
    utilization 0.52
    max_utilization 0.70
    chains 2
    signal_layer M6
    supply_layer M6
    pins {* right}
    macros {u_c MY u_m R0 u_a0 MY u_a1 R0 u_k0 MY u_k1 R0 u_t MY}
    port_macro u_t
    facing_pins 1
  }
  hdr_pipe {
    utilization 0.52
    max_utilization 0.70
    chains 4
    signal_layer M6
    supply_layer M6
    pins {hin_* bottom hout_* bottom * top}
    macros {u_dly0 MY u_dly2 MY u_dly1 R0 u_dly3 R0}
    facing_pins 0
  }
  upf_slice {
    chains 16
    signal_layer M7
    supply_layer M7
    pins {clk left rst_n left ts_ns* left scan_* left hin_* bottom hout_* bottom}
    macros {u_bank0 R0 u_bank1 MY u_bank2 MX u_bank3 R180 u_hdr_pipe R0}
    reserved_period 3
  }
}
set max_channel 12.0
set min_halo 2.0

source [file join [file dirname [info script]] .. flow lib common.tcl]
set target [dict get $targets $design]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "placed"}]
read_db [file join $flow::build $stage.odb]
if {[info exists ::env(EDIT)]} {
  source $::env(EDIT)
}

# cells of a stage before legalization are legalized in this session only,
# so that the halo check sees them where detailed placement will put them
if {$stage ni {floorplan placed}} {
  detailed_placement
}

set block [flow::block]
set failures 0
proc check {ok message} {
  if {$ok} {
    puts "ok    $message"
  } else {
    puts "FAIL  $message"
    incr ::failures
  }
}
proc um {dbu} {
  return [format %.3f [flow::microns $dbu]]
}

# flow settings
check [expr {$top_signal_layer eq [dict get $target signal_layer]}] "signal routing ends at $top_signal_layer"
lassign $macro_halo halo_x halo_y
check [expr {min($halo_x, $halo_y) >= $min_halo}] "macro halo $halo_x x $halo_y um, at least $min_halo"

# utilization as planned, with room for routing after scan and repair
if {[dict exists $target utilization]} {
  check [expr {abs($utilization - [dict get $target utilization]) < 1e-6}] "floorplan sized for [expr {100 * $utilization}]% utilization"
  set rows 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set rows [expr {$rows + [flow::microns [$box dx]] * [flow::microns [$box dy]]}]
  }
  set used [expr {[flow::std_cell_area] / $rows}]
  set high [dict get $target max_utilization]
  check [expr {$used <= $high}] [format "utilization %.1f%% after placement, at most %.0f%%" [expr {100 * $used}] [expr {100 * $high}]]
}

# macros: placed, fixed in place, in the core and turned as planned
set core [$block getCoreArea]
set macros {}
foreach {name orient} [dict get $target macros] {
  if {[catch {flow::find_macro $name} inst]} {
    check 0 "macro $name: $inst"
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  check [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name is fixed ([$inst getPlacementStatus])"
  check [expr {[$inst getOrient] eq $orient}] "$name orientation [$inst getOrient], planned $orient"
  check [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] "$name inside the core"
}
if {[dict exists $target port_macro]} {
  set port_macro [flow::find_macro [dict get $target port_macro]]
  set nearest [lindex [lsort -real -decreasing [lmap inst $macros { [$inst getBBox] xMax }]] 0]
  check [expr {[[$port_macro getBBox] xMax] == $nearest}] "[dict get $target port_macro] is the macro nearest the port edge"
}

# the edge that carries a macro's signal pins
proc pin_edge {inst} {
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    set middle [expr {([$pin xMin] + [$pin xMax]) / 2}]
    return [expr {$middle - [$box xMin] < [$box xMax] - $middle ? "left" : "right"}]
  }
  return none
}

proc rows_in {x1 y1 x2 y2} {
  foreach row [[flow::block] getRows] {
    set box [$row getBBox]
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      return 1
    }
  }
  return 0
}

# channels between neighbouring macros, and what each pin edge faces
set margin [expr {round(($halo_x + 1.0) * [$block getDbUnitsPerMicron])}]
set paired [dict create]
foreach inst $macros {
  set box [$inst getBBox]
  set edge [pin_edge $inst]
  set neighbour ""
  foreach other $macros {
    set obox [$other getBBox]
    if {$other eq $inst || [$obox yMin] >= [$box yMax] || [$obox yMax] <= [$box yMin] || [$obox xMin] < [$box xMax]} continue
    if {$neighbour eq "" || [$obox xMin] < [[$neighbour getBBox] xMin]} {
      set neighbour $other
    }
  }
  if {$neighbour ne ""} {
    set obox [$neighbour getBBox]
    set gap [expr {[$obox xMin] - [$box xMax]}]
    set low [expr {max([$box yMin], [$obox yMin])}]
    set high [expr {min([$box yMax], [$obox yMax])}]
    if {$gap > 0 && ![rows_in [$box xMax] $low [$obox xMin] $high]} {
      check [expr {[flow::microns $gap] <= $max_channel}] "plain channel [$inst getName] to [$neighbour getName] is [um $gap] um"
      if {$edge eq "right" && [pin_edge $neighbour] eq "left"} {
        dict set paired $inst $neighbour
        dict set paired $neighbour $inst
      } elseif {$edge eq "right" || [pin_edge $neighbour] eq "left"} {
        check 0 "[$inst getName] and [$neighbour getName]: a pin edge faces a plain channel without its pair"
      }
    }
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set edge [pin_edge $inst]
  set faces_cells [expr {$edge eq "left" ?
    [rows_in [expr {[$box xMin] - $margin}] [$box yMin] [$box xMin] [$box yMax]] :
    [rows_in [$box xMax] [$box yMin] [expr {[$box xMax] + $margin}] [$box yMax]]}]
  if {[dict exists $paired $inst]} {
    check [expr {[dict exists $target facing_pins] && [dict get $target facing_pins]}] "[$inst getName] faces [[dict get $paired $inst] getName] across a plain channel"
  } else {
    check $faces_cells "[$inst getName] pins ($edge) face standard cells"
  }
}

# no standard cell inside a macro's halo
set intruders 0
foreach inst [$block getInsts] {
  if {[flow::is_macro $inst] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set mbox [$macro getBBox]
    set hx [expr {round($halo_x * [$block getDbUnitsPerMicron]) - 1}]
    set hy [expr {round($halo_y * [$block getDbUnitsPerMicron]) - 1}]
    if {[$box xMax] > [$mbox xMin] - $hx && [$box xMin] < [$mbox xMax] + $hx &&
        [$box yMax] > [$mbox yMin] - $hy && [$box yMin] < [$mbox yMax] + $hy} {
      incr intruders
    }
  }
}
check [expr {$intruders == 0}] "$intruders standard cells inside macro halos"

# pins on their planned edges, and no signal pin above the routing layers
set die [$block getDieArea]
set top_level [[[[ord::get_db] getTech] findLayer $top_signal_layer] getRoutingLevel]
set misplaced {}
set high_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin $pins {
      foreach shape [$pin getBoxes] {
        if {[[$shape getTechLayer] getName] ne [dict get $target supply_layer]} {
          lappend misplaced $name
        }
      }
    }
    continue
  }
  set side none
  foreach {pattern edge} [dict get $target pins] {
    if {[string match $pattern $name]} {
      set side $edge
      break
    }
  }
  if {$side eq "none" || [llength $pins] == 0} {
    lappend misplaced $name
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set layer [[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer]
  if {[$layer getRoutingLevel] > $top_level} {
    lappend high_pins $name
  }
  set on [dict create \
    left [expr {[$box xMin] == [$die xMin]}] \
    right [expr {[$box xMax] == [$die xMax]}] \
    bottom [expr {[$box yMin] == [$die yMin]}] \
    top [expr {[$box yMax] == [$die yMax]}]]
  if {![dict get $on $side]} {
    lappend misplaced $name
  }
}
check [expr {[llength $misplaced] == 0}] "[llength $misplaced] pins off their planned edge or layer [lrange $misplaced 0 4]"
check [expr {[llength $high_pins] == 0}] "[llength $high_pins] signal pins above $top_signal_layer"

# every partition pin faces top-level area
if {$design eq "upf_slice"} {
  set step [expr {[$block getDbUnitsPerMicron] / 2}]
  set blocked {}
  foreach inst $macros {
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      set distances [dict create \
        left [expr {$x - [$box xMin]}] right [expr {[$box xMax] - $x}] \
        bottom [expr {$y - [$box yMin]}] top [expr {[$box yMax] - $y}]]
      set side [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
      switch $side {
        left { set x [expr {[$box xMin] - $step}] }
        right { set x [expr {[$box xMax] + $step}] }
        bottom { set y [expr {[$box yMin] - $step}] }
        top { set y [expr {[$box yMax] + $step}] }
      }
      set inside [expr {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]}]
      foreach other $macros {
        set obox [$other getBBox]
        if {$x >= [$obox xMin] && $x <= [$obox xMax] && $y >= [$obox yMin] && $y <= [$obox yMax]} {
          set inside 0
        }
      }
      if {!$inside} {
        lappend blocked [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  check [expr {[llength $blocked] == 0}] "[llength $blocked] partition pins face no top-level area [lrange $blocked 0 4]"
}

# M7 reserved tracks and single-track straps
if {[dict exists $target reserved_period]} {
  set period [dict get $target reserved_period]
  set layer [[[ord::get_db] getTech] findLayer M7]
  set tracks [[$block findTrackGrid $layer] getGridX]
  set index [dict create]
  set i 0
  foreach x $tracks {
    dict set index $x $i
    incr i
  }
  set reserved 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $layer || [$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} continue
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[dict exists $index $middle] && [dict get $index $middle] % $period == 0} {
      incr reserved
    }
  }
  check [expr {$reserved == ([llength $tracks] + $period - 1) / $period}] "$reserved of [llength $tracks] M7 tracks reserved over the whole die"
  set bad_straps 0
  set straps 0
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] || [$shape getTechLayer] ne $layer} continue
        incr straps
        set middle [expr {([$shape xMin] + [$shape xMax]) / 2}]
        if {[$shape getDX] != [$layer getWidth] || ![dict exists $index $middle] || [dict get $index $middle] % $period == 0} {
          incr bad_straps
        }
      }
    }
  }
  check [expr {$straps > 0 && $bad_straps == 0}] "$straps M7 straps, $bad_straps wider than a track or on a reserved track"
}

# global route of the placed level without overflow
if {$stage eq "placed"} {
  set overflow ""
  set route_report [file join $flow::build reports route.rpt]
  if {[file exists $route_report]} {
    regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} [flow::read_text $route_report] -> overflow
  }
  check [expr {$overflow eq "0"}] "global route overflow [expr {$overflow eq "" ? "unknown, no report" : "$overflow tracks"}]"

  # and again once the tree stands, from the route step's global route
  if {[info exists ::env(TREE_ROUTE_REPORT)] || [file exists [file join $flow::build clock.odb]]} {
    set tree_overflow ""
    set tree_report [expr {[info exists ::env(TREE_ROUTE_REPORT)] ? $::env(TREE_ROUTE_REPORT) : [file join $flow::build reports global_route.rpt]}]
    if {[file exists $tree_report]} {
      regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} [flow::read_text $tree_report] -> tree_overflow
    }
    check [expr {$tree_overflow eq "0"}] "global route overflow after the clock tree [expr {$tree_overflow eq "" ? "unknown, no report" : "$tree_overflow tracks"}]"
  }
}

# scan chains, traced from each scan input through buffers and inverters
proc next_scan_inputs {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "SI" || [string match scan_in* $pin]} {
      lappend found $iterm
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[next_scan_inputs [$out getNet]]
        }
      }
    }
  }
  return $found
}

proc reaches_scan_out {net} {
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [reaches_scan_out [$out getNet]]} {
          return 1
        }
      }
    }
  }
  return 0
}

proc trace_chain {net} {
  set length 0
  set seen [dict create]
  while {1} {
    set next [next_scan_inputs $net]
    if {[llength $next] != 1} {
      return [list $length [expr {[llength $next] == 0 && [reaches_scan_out $net]}]]
    }
    set iterm [lindex $next 0]
    set inst [$iterm getInst]
    if {[dict exists $seen [$inst getName]]} {
      return [list $length 0]
    }
    dict set seen [$inst getName] 1
    if {[flow::is_macro $inst]} {
      regexp {\[(\d+)\]} [[$iterm getMTerm] getName] -> bit
      set out [$inst findITerm "scan_out\[$bit\]"]
    } else {
      incr length
      set out ""
      foreach candidate [$inst getITerms] {
        if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} {
          set out $candidate
        }
      }
    }
    if {$out eq "" || [$out getNet] eq "NULL"} {
      return [list $length 0]
    }
    set net [$out getNet]
  }
}

# the reset synchronizer stays off the chains on purpose
set flops 0
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match *u_reset_sync* [$inst getName]]} continue
  if {[string match SDF* $master]} {
    incr flops
  } elseif {[string match DFF* $master]} {
    incr plain
  }
}
set chains 0
set stitched 0
foreach bterm [lsort -dictionary [lmap b [$block getBTerms] { $b getName }]] {
  if {![string match scan_in* $bterm]} continue
  lassign [trace_chain [[$block findBTerm $bterm] getNet]] length complete
  puts "      chain $bterm: $length flops[expr {$complete ? "" : ", open"}]"
  incr chains $complete
  incr stitched $length
}
check [expr {$chains == [dict get $target chains]}] "$chains complete scan chains, planned [dict get $target chains]"
check [expr {$plain == 0 && $stitched == $flops}] "$stitched of $flops scan flops on chains, $plain flops without scan"

puts [expr {$failures ? "check_floorplan $design: $failures failed" : "check_floorplan $design: all passed"}]
exit [expr {$failures ? 1 : 0}]
