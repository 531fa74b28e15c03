# targets of each level that sign-off does not measure
set targets {
  rule_bank {
    signal_layer M6
    start_utilization 0.52
    pins {}
  }
  hdr_pipe {
    signal_layer M6
    start_utilization 0.52
    pins {hin_* bottom hout_* bottom}
  }
  upf_slice {
    signal_layer M7
    pins {hin_* bottom hout_* bottom clk left rst_n left ts_ns* left scan_* left}
    aspect {1.0 1.25}
    reserved {M7 3}
  }
}
set max_slvt_share 0.25

# static IR drop, in percent of the supply, of each level and of a path
# through a partition and the top
set ir_limits {rule_bank 1.0 hdr_pipe 1.0 upf_slice 2.0}
set ir_path_limit 3.0

source [file join [file dirname [info script]] .. flow lib common.tcl]
set target [dict get $targets $design]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set failures 0
proc check {ok message} {
  puts [format "%-5s %s %s" [expr {$ok ? "PASS" : "FAIL"}] $::design $message]
  if {!$ok} {
    incr ::failures
  }
}
proc row_area {} {
  set area 0.0
  foreach row [[flow::block] getRows] {
    set box [$row getBBox]
    set area [expr {$area + [flow::microns [$box dx]] * [flow::microns [$box dy]]}]
  }
  return $area
}

read_db [file join $flow::build $stage.odb]

# Utilization as the plan defines it: cells with scan flops, before the tree
# and repair, over the rows left by macros, halos and plain channels. The
# stitched layout is the last one before the tree, and a session holds one
# layout, so this figure takes a session of its own.
if {$stage eq "scan_stitch"} {
  set start [expr {[flow::std_cell_area] / [row_area]}]
  set planned [dict get $target start_utilization]
  puts [format "      %s utilization %.1f%% before the tree, %+.1f points from the planned %.0f%% start" \
    $design [expr {100 * $start}] [expr {100 * ($start - $planned)}] [expr {100 * $planned}]]
  exit 0
}

if {[info exists ::env(EDIT)]} {
  source $::env(EDIT)
}
set block [flow::block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
puts [format "      %s utilization %.1f%% in the final layout" $design [expr {100 * [flow::std_cell_area] / [row_area]}]]

# threshold mix, counted over logic cells without taps, decap and fill
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER} || [$master getName] in $flow::physical_cells} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set share [expr {$cells ? double($slvt) / $cells : 1.0}]
check [expr {$cells > 0 && $share <= $max_slvt_share}] [format "SLVT %d of %d cells (%.1f%%), at most %.0f%%" $slvt $cells [expr {100 * $share}] [expr {100 * $max_slvt_share}]]

# outline
if {[dict exists $target aspect]} {
  lassign [dict get $target aspect] low high
  set width [flow::microns [$die dx]]
  set height [flow::microns [$die dy]]
  set aspect [expr {max($width, $height) / min($width, $height)}]
  check [expr {$aspect >= $low && $aspect <= $high}] [format "die %.1f x %.1f um, aspect %.3f, within %.2f to %.2f" $width $height $aspect $low $high]
}

# every pin of a listed group on its edge
foreach {pattern edge} [dict get $target pins] {
  set count 0
  set off {}
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    incr count
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
      lappend off [$bterm getName]
      continue
    }
    foreach pin $pins {
      set box [$pin getBBox]
      set on [dict get [dict create \
        left [expr {[$box xMin] == [$die xMin]}] \
        right [expr {[$box xMax] == [$die xMax]}] \
        bottom [expr {[$box yMin] == [$die yMin]}] \
        top [expr {[$box yMax] == [$die yMax]}]] $edge]
      if {!$on} {
        lappend off [$bterm getName]
        break
      }
    }
  }
  check [expr {$count > 0 && [llength $off] == 0}] "$pattern pins on the $edge edge: [expr {$count - [llength $off]}] of $count [lrange $off 0 3]"
}

# Signal wiring is walked once: the highest layer of every net, and on the
# reserved layer every point that falls on a reserved track.
set top_level [[$tech findLayer [dict get $target signal_layer]] getRoutingLevel]
set reserved_layer ""
set reserved_tracks 0
if {[dict exists $target reserved]} {
  lassign [dict get $target reserved] layer_name period
  set reserved_layer [$tech findLayer $layer_name]
  set tracks [[$block findTrackGrid $reserved_layer] getGridX]
  set origin [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $origin}]
  set reserved_tracks [expr {([llength $tracks] + $period - 1) / $period}]
}

# a wire whose centre lies within one wire width of a reserved track touches it
proc on_reserved {x} {
  set index [expr {round(double($x - $::origin) / $::pitch)}]
  set track [expr {$::origin + $index * $::pitch}]
  return [expr {$index % $::period == 0 && abs($x - $track) < [$::reserved_layer getWidth]}]
}

set high_nets {}
set reserved_nets {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  set layer ""
  set high 0
  set reserved 0
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} break
    if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      set via [$decoder getTechVia]
      if {[[$via getTopLayer] getRoutingLevel] > $top_level} {
        set high 1
      }
    }
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
      set high 1
    }
    if {$reserved_layer ne "" && $layer eq $reserved_layer && $opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      if {[on_reserved [lindex [$decoder getPoint] 0]]} {
        set reserved 1
      }
    }
  }
  if {$high} {
    lappend high_nets [$net getName]
  }
  if {$reserved} {
    lappend reserved_nets [$net getName]
  }
}
check [expr {[llength $high_nets] == 0}] "[llength $high_nets] signal nets routed above [dict get $target signal_layer] [lrange $high_nets 0 3]"

# The reserved tracks need a blockage over the whole height of the die, and
# no signal wire may stand on them.
if {$reserved_layer ne ""} {
  set blocked 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $reserved_layer || [$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} continue
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[on_reserved $middle] && $middle == $origin + round(double($middle - $origin) / $pitch) * $pitch} {
      incr blocked
    }
  }
  check [expr {$reserved_tracks > 0 && $blocked == $reserved_tracks}] "$blocked of $reserved_tracks reserved [$reserved_layer getName] tracks blocked over the die"
  check [expr {[llength $reserved_nets] == 0}] "[llength $reserved_nets] signal nets on reserved [$reserved_layer getName] tracks [lrange $reserved_nets 0 3]"
}

# The IR drop of each level comes from its own sign-off report. Drops add
# down the hierarchy, so every partition is checked together with the top.
if {$design eq "upf_slice"} {
  set reports [expr {[info exists ::env(SIGNOFF_REPORTS)] ? $::env(SIGNOFF_REPORTS) : [file join $flow::root build signoff]}]
  set drops [dict create]
  dict for {level limit} $ir_limits {
    set path [file join $reports $level report.json]
    if {![file exists $path]} {
      check 0 "IR drop of $level: no report at $path"
      continue
    }
    if {![regexp {"ir_drop_pct":\s*([-+0-9.eE]+)} [flow::read_text $path] -> drop]} {
      check 0 "IR drop of $level: $path holds no ir_drop_pct"
      continue
    }
    dict set drops $level $drop
    check [expr {$drop <= $limit}] [format "IR drop of %s %.2f%%, its share %.1f%%" $level $drop $limit]
  }
  foreach part {rule_bank hdr_pipe} {
    if {[dict exists $drops $part] && [dict exists $drops upf_slice]} {
      set total [expr {[dict get $drops $part] + [dict get $drops upf_slice]}]
      check [expr {$total <= $ir_path_limit}] [format "IR drop through %s and the top %.2f%%, at most %.1f%%" $part $total $ir_path_limit]
    } else {
      check 0 "IR drop through $part and the top: a figure is missing"
    }
  }
}

puts [expr {$failures ? "check_targets $design: $failures failed" : "check_targets $design: all passed"}]
exit [expr {$failures ? 1 : 0}]
