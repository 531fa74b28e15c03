# targets of each level that sign-off does not measure
set targets {
  rule_bank {
    signal_layer M6
    start_utilization 0.52
    max_die {171.774 92.340}
    pins {}
    spare_clusters 25
    spare_reach 16.0
  }
  hdr_pipe {
    signal_layer M6
    start_utilization 0.52
    pins {hin_* bottom hout_* bottom}
    spare_clusters 76
    spare_reach 15.0
  }
  upf_slice {
    signal_layer M7
    spare_clusters 10
    spare_reach 110.0
    pins {hin_* bottom hout_* bottom clk left rst_n left ts_ns* left scan_* left}
    aspect {1.0 1.25}
    reserved {M7 3}
    supplies {VDD POWER VSS GROUND}
    supply_layer M7
    release_pins tests/fixtures/upf_slice_release_1.2.pins
  }
}
set max_slvt_share 0.25

# cells of one spare cluster, the same at every level
set spare_mix {
  NAND2x1_ASAP7_75t_R 3
  NOR2x1_ASAP7_75t_R 3
  INVx1_ASAP7_75t_R 2
  BUFx2_ASAP7_75t_R 2
  AOI21x1_ASAP7_75t_R 1
  OAI21x1_ASAP7_75t_R 1
  AOI22x1_ASAP7_75t_R 1
  OAI22x1_ASAP7_75t_R 1
  SDFHx1_ASAP7_75t_R 1
  TIEHIx1_ASAP7_75t_R 1
  TIELOx1_ASAP7_75t_R 1
}

# static IR drop, in percent of the supply, of each level and of a path
# through a partition and the top
set ir_limits {rule_bank 1.0 hdr_pipe 1.0 upf_slice 2.0}
set ir_path_limit 3.0

# power at TT on the workload: no level above release 2.1's figure, as its
# sign-off reports gave them rounded up to the microwatt, the slice's top
# report counting its partitions' own runs
set power_limits {rule_bank 37.956 hdr_pipe 45.490}
set top_power_limit 3.721
set slice_power_limit 201.032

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
if {[info exists ::env(EDIT)]} {
  source $::env(EDIT)
}

proc finish {} {
  puts [expr {$::failures ? "check_targets $::design: $::failures failed" : "check_targets $::design: all passed"}]
  exit [expr {$::failures ? 1 : 0}]
}

# start utilization as the plan defines it
# only the layout right after the scan swap holds exactly the synthesized cells
# with their scan flops, since global placement already buffers and resizes,
# and a session holds one layout, so this figure takes a session of its own
if {$stage eq "scan_swap"} {
  set start [expr {[flow::std_cell_area] / [row_area]}]
  set planned [dict get $target start_utilization]
  check [expr {abs($start - $planned) <= 0.01}] [format "utilization %.1f%% at the start, %+.1f points from the planned %.0f%%, within 1 point" \
    [expr {100 * $start}] [expr {100 * ($start - $planned)}] [expr {100 * $planned}]]
  finish
}

set block [flow::block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]

# a partition whose outline the top was built around may not grow beyond it
if {[dict exists $target max_die]} {
  lassign [dict get $target max_die] max_width max_height
  set width [flow::microns [$die dx]]
  set height [flow::microns [$die dy]]
  check [expr {$width <= $max_width + 0.0005 && $height <= $max_height + 0.0005}] [format "die %.3f x %.3f um, within release 2.1's %.3f x %.3f um" \
    $width $height $max_width $max_height]
}
set spare_area 0.0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [flow::microns [$master getWidth]] * [flow::microns [$master getHeight]]}]
  }
}
puts [format "      %s utilization %.1f%% in the final layout, of which spares %.1f um2 (%.1f%% of the cell area)" $design \
  [expr {100 * [flow::std_cell_area] / [row_area]}] $spare_area [expr {100 * $spare_area / [flow::std_cell_area]}]]

# threshold mix, counted over logic cells without taps, decap and fill
proc is_logic {master} {
  return [expr {![$master isBlock] && [$master getType] ni {CORE_WELLTAP ENDCAP CORE_SPACER} && [$master getName] ni $flow::physical_cells}]
}
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_logic $master]} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set share [expr {$cells ? double($slvt) / $cells : 1.0}]
check [expr {$cells > 0 && $share <= $max_slvt_share}] [format "SLVT %d of %d cells (%.1f%%), at most %.0f%%" $slvt $cells [expr {100 * $share}] [expr {100 * $max_slvt_share}]]

# the same mix across the slice, with every partition instance counted from
# its own final layout. The session holds one layout, so a partition's cells
# are read from its DEF and looked up among the libraries' masters. A master
# that no library holds is one of the partition's macros.
proc partition_mix {path} {
  set text [flow::read_text $path]
  if {![regexp -line {^COMPONENTS (\d+) ;$} $text -> declared] || ![regexp {\nCOMPONENTS \d+ ;\n(.*?)\nEND COMPONENTS} $text -> section]} {
    return [list 0 0 "no COMPONENTS section"]
  }
  set db [ord::get_db]
  set cells 0
  set slvt 0
  set problems {}
  set components [regexp -all -inline -line {^\s*- (\S+) (\S+)} $section]
  foreach {- name master_name} $components {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      if {[string match *_ASAP7_75t_* $master_name]} {
        lappend problems "$name has no master $master_name"
      }
      continue
    }
    if {![is_logic $master]} continue
    incr cells
    if {[string match *_SL $master_name]} {
      incr slvt
    }
  }
  if {[llength $components] / 3 != $declared} {
    lappend problems "[expr {[llength $components] / 3}] of $declared components read"
  }
  return [list $cells $slvt [lrange $problems 0 2]]
}

if {$design eq "upf_slice"} {
  set layouts [expr {[info exists ::env(PARTITION_DEFS)] ? $::env(PARTITION_DEFS) : {}}]
  set copies [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict incr copies [[$inst getMaster] getName]
    }
  }
  set slice_cells $cells
  set slice_slvt $slvt
  set sources [list [format "the top %d of %d" $slvt $cells]]
  set complete [expr {[dict size $copies] > 0}]
  dict for {part count} $copies {
    set path [expr {[dict exists $layouts $part] ? [dict get $layouts $part] : [file join [file dirname $flow::build] $part final.def]}]
    if {![file exists $path]} {
      check 0 "slice SLVT: no layout of $part at $path"
      set complete 0
      continue
    }
    lassign [partition_mix $path] part_cells part_slvt problems
    if {[llength $problems] || !$part_cells} {
      check 0 "slice SLVT: [file tail $path] of $part unread, $part_cells cells [join $problems {, }]"
      set complete 0
      continue
    }
    incr slice_cells [expr {$count * $part_cells}]
    incr slice_slvt [expr {$count * $part_slvt}]
    lappend sources [format "%d x %s %d of %d" $count $part $part_slvt $part_cells]
  }
  set slice_share [expr {$slice_cells ? double($slice_slvt) / $slice_cells : 1.0}]
  check [expr {$complete && $slice_share <= $max_slvt_share}] [format "slice SLVT %d of %d cells (%.1f%%), at most %.0f%%, %s" \
    $slice_slvt $slice_cells [expr {100 * $slice_share}] [expr {100 * $max_slvt_share}] [join $sources ", "]]
}

# spares: the planned count of every type, and a free spare of every type
# near every row point, sampled each micron along the rows, by Manhattan
# distance between the point on the row's middle line and the spare's centre
# a spare gate whose Y drives a net, or a spare flop whose D has left its
# tie net, belongs to a metal fix, so it still counts as placed but gives no
# reach
set spares [dict create]
set used [dict create]
foreach master [dict keys $spare_mix] {
  dict set spares $master {}
  dict set used $master 0
}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  if {![dict exists $used $master]} {
    dict set spares $master {}
    dict set used $master 0
  }
  set output [$inst findITerm Y]
  set data [$inst findITerm D]
  if {$data ne "NULL" && ([$data getNet] eq "NULL" || ![string match spare_*_lo [[$data getNet] getName]])} {
    dict incr used $master
    puts "      $design [$inst getName] used, D on [expr {[$data getNet] eq "NULL" ? "no net" : [[$data getNet] getName]}]"
    continue
  }
  if {$output ne "NULL" && [$output getNet] ne "NULL"} {
    dict incr used $master
    puts "      $design [$inst getName] used, drives [[$output getNet] getName]"
    continue
  }
  set box [$inst getBBox]
  dict lappend spares $master [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set left_total 0
set used_total 0
set planned_total 0
dict for {master count} $spare_mix {
  incr planned_total [expr {[dict get $target spare_clusters] * $count}]
}
dict for {master places} $spares {
  incr left_total [llength $places]
  incr used_total [dict get $used $master]
}
check [expr {$left_total + $used_total == $planned_total}] "spares: $left_total of $planned_total planned left, $used_total used by ECO"

set step [$block getDbUnitsPerMicron]
set reach_limit [dict get $target spare_reach]
dict for {master places} $spares {
  set worst 0
  set worst_point {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearby [lmap place $places {list [lindex $place 0] [expr {abs([lindex $place 1] - $y)}]}]
    for {set x [$box xMin]} {1} {incr x $step} {
      set x [expr {min($x, [$box xMax])}]
      set nearest inf
      foreach place $nearby {
        set distance [expr {abs([lindex $place 0] - $x) + [lindex $place 1]}]
        if {$distance < $nearest} {
          set nearest $distance
        }
      }
      if {$nearest > $worst} {
        set worst $nearest
        set worst_point [list $x $y]
      }
      if {$x >= [$box xMax]} break
    }
  }
  set planned [expr {[dict exists $spare_mix $master] ? [dict get $target spare_clusters] * [dict get $spare_mix $master] : 0}]
  set taken [dict get $used $master]
  set reach [expr {$worst == inf ? "inf" : [format %.1f [flow::microns $worst]]}]
  set point [expr {[llength $worst_point] ? [format " (at %.1f, %.1f)" [flow::microns [lindex $worst_point 0]] [flow::microns [lindex $worst_point 1]]] : ""}]
  check [expr {[llength $places] + $taken == $planned && $worst <= $reach_limit * $step}] \
    [format "spare %s: %d of %d planned left, %d used by ECO, every row within %s um of a free one%s, at most %.1f um" \
      $master [llength $places] $planned $taken $reach $point $reach_limit]
}

# spares as the spares stage placed them and fixed, so that no repair or
# legalization has moved or resized one since. Gates and ties carry
# dont_touch and flops must not, because it stops the tree builder.
set stage_def [file join $flow::build spares.def]
if {![file exists $stage_def]} {
  check 0 "spares: no layout of the spares stage at $stage_def"
} else {
  set placed [dict create]
  foreach {- name master status x y orient} [regexp -all -inline -line {^\s*- (spare_\S+) (\S+) \+ (?:SOURCE \S+ \+ )?(FIXED|FIRM|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)} [flow::read_text $stage_def]] {
    dict set placed $name [list $master $x $y $orient]
  }
  set def_orient {R0 N R90 W R180 S R270 E MY FN MYR90 FW MX FS MXR90 FE}
  set same 0
  set held 0
  set changed {}
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set name [$inst getName]
    lassign [$inst getLocation] x y
    set now [list [[$inst getMaster] getName] $x $y [dict get $def_orient [$inst getOrient]]]
    if {[dict exists $placed $name] && [dict get $placed $name] eq $now} {
      incr same
    } else {
      lappend changed $name
    }
    if {[$inst getPlacementStatus] in {FIRM LOCKED} && [$inst isDoNotTouch] != [[$inst getMaster] isSequential]} {
      incr held
    }
    dict unset placed $name
  }
  set total [expr {$same + [dict size $placed]}]
  lappend changed {*}[dict keys $placed]
  check [expr {$total > 0 && [llength $changed] == 0 && $held == $total}] [string trimright \
    "spares as the spares stage placed them: $same of $total with their master, place and orientation, $held fixed, the gates with dont_touch [lrange $changed 0 3]"]
}

# spare flops hang on the clock tree and sit on a level's own chain, traced
# from scan_in through buffers and inverters as the shift test walks it
proc clock_source {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend found {*}[scan_loads [$output getNet]]
      }
    }
  }
  return $found
}

set on_chain [dict create]
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} continue
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1 || [dict exists $on_chain [[lindex $loads 0] getName]]} break
    set inst [lindex $loads 0]
    dict set on_chain [$inst getName] 1
    set net [[$inst findITerm QN] getNet]
  }
}

set clock_ports {}
foreach {- port} [regexp -all -inline -line {^create_clock .*\[get_ports \{?([^\]\}]+)\}?\]} [flow::read_text $sdc_file]] {
  lappend clock_ports [string trim $port]
}
set flops 0
set clocked 0
set chained 0
set astray {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
  incr flops
  set source [clock_source [[$inst findITerm CLK] getNet]]
  set ok [expr {$source ne "" && $source in $clock_ports}]
  incr clocked $ok
  if {[dict exists $on_chain [$inst getName]]} {
    incr chained
  } else {
    set ok 0
  }
  if {!$ok} {
    lappend astray [$inst getName]
  }
}
set planned_flops [expr {[dict get $target spare_clusters] * [dict get $spare_mix SDFHx1_ASAP7_75t_R]}]
check [expr {$flops == $planned_flops && $clocked == $flops && $chained == $flops}] [string trimright \
  "spare flops: $flops of $planned_flops planned, $clocked clocked from [join $clock_ports {, }] through the tree, $chained on a scan chain [lrange $astray 0 3]"]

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

# highest layer of every net, and wires on reserved tracks, in one walk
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

# reserved tracks blocked over the die and free of signal wires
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

# the abstract that the DPU routes over, read back as written
source [file join [file dirname [info script]] lef_abstract.tcl]

if {[dict exists $target supplies]} {
  set lef [expr {[info exists ::env(SLICE_LEF)] ? $::env(SLICE_LEF) : [file join [file dirname $flow::build] handoff $design $design.lef]}]
  set dbu [$block getDbUnitsPerMicron]
  if {![file exists $lef]} {
    check 0 "LEF: no abstract at $lef"
  } else {
    set abstract [read_abstract $lef $dbu]
    set unparsed [dict get $abstract unparsed]
    check [expr {[llength $unparsed] == 0}] "LEF [file tail $lef]: [dict size [dict get $abstract pins]] pins, [llength $unparsed] lines unparsed [lrange $unparsed 0 1]"
  }
}

# abstract size, pin edges and M7 supplies
if {[dict exists $target supplies] && [info exists abstract] && [llength $unparsed] == 0} {
  lassign [dict get $abstract size] width height
  check [expr {$width == [$die dx] && $height == [$die dy]}] [format "LEF size %.3f x %.3f um, the die %.3f x %.3f um" \
    [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] [flow::microns [$die dx]] [flow::microns [$die dy]]]

  set pins [dict get $abstract pins]
  foreach {pattern edge} [dict get $target pins] {
    set count 0
    set off {}
    dict for {name pin} $pins {
      if {![string match $pattern $name]} continue
      incr count
      set shapes [dict get $pin shapes]
      if {[llength $shapes] == 0} {
        lappend off $name
        continue
      }
      foreach shape $shapes {
        lassign $shape layer x1 y1 x2 y2
        set on [dict get [dict create left [expr {$x1 == 0}] right [expr {$x2 == $width}] \
          bottom [expr {$y1 == 0}] top [expr {$y2 == $height}]] $edge]
        if {!$on} {
          lappend off $name
          break
        }
      }
    }
    set layout_count [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] $pattern]]
    check [expr {$count > 0 && $count == $layout_count && [llength $off] == 0}] \
      "LEF $pattern pins on the $edge edge: [expr {$count - [llength $off]}] of $count, $layout_count in the layout [lrange $off 0 3]"
  }

  set supply_layer [dict get $target supply_layer]
  foreach {name use} [dict get $target supplies] {
    set shapes {}
    if {[dict exists $pins $name]} {
      set shapes [lsearch -all -inline -index 0 [dict get $pins $name shapes] $supply_layer]
    }
    set actual [expr {[dict exists $pins $name] ? [dict get $pins $name use] : "missing"}]
    check [expr {$actual eq $use && [llength $shapes] > 0}] "LEF $name use $actual, [llength $shapes] shapes on $supply_layer"
  }

  # any pin shape or obstruction over a reserved track blocks it for the DPU's
  # buses, except the reservation itself, an obstruction exactly one wire wide
  # on the track and over the whole height of the die
  set half [expr {[$reserved_layer getWidth] / 2}]
  set layer_name [$reserved_layer getName]
  set blocked [dict create]
  set reservations 0
  set shapes [lsearch -all -inline -index 0 [dict get $abstract obstructions] $layer_name]
  dict for {name pin} $pins {
    foreach shape [lsearch -all -inline -index 0 [dict get $pin shapes] $layer_name] {
      lappend shapes [concat $shape [list $name]]
    }
  }
  foreach shape $shapes {
    lassign $shape layer x1 y1 x2 y2 owner
    set first [expr {int(ceil(double($x1 - $half - $origin) / $pitch))}]
    set last [expr {int(floor(double($x2 + $half - $origin) / $pitch))}]
    set first [expr {max($first + (($period - $first % $period) % $period), 0)}]
    for {set index $first} {$index <= $last && $index < [llength $tracks]} {incr index $period} {
      set x [expr {$origin + $index * $pitch}]
      if {$x1 >= $x + $half || $x2 <= $x - $half} continue
      if {$owner eq "" && $x1 == $x - $half && $x2 == $x + $half && $y1 <= 0 && $y2 >= $height} {
        incr reservations
        continue
      }
      if {![dict exists $blocked $index]} {
        dict set blocked $index [format "x = %.3f by %s %.3f %.3f %.3f %.3f" [flow::microns $x] \
          [expr {$owner eq "" ? "OBS" : "PIN $owner"}] [flow::microns $x1] [flow::microns $y1] [flow::microns $x2] [flow::microns $y2]]
      }
    }
  }
  set message "LEF [expr {$reserved_tracks - [dict size $blocked]}] of $reserved_tracks reserved $layer_name tracks free, $reservations under their own blockage"
  if {[dict size $blocked]} {
    append message ", blocked at " [join [lrange [lmap index [lsort -integer [dict keys $blocked]] {dict get $blocked $index}] 0 2] ", "]
  }
  check [expr {$reserved_tracks > 0 && [dict size $blocked] == 0}] $message
}

# outline and every pin shape against release 1.2's abstract, which the DPU
# is floorplanned with, from a table that scripts/abstract_pins.tcl made of it
proc read_pin_table {path dbu} {
  set size {}
  set directions [dict create]
  set shapes [dict create]
  set unparsed {}
  set number 0
  set number_pattern {-?[0-9]+(?:\.[0-9]+)?}
  foreach line [split [string trimright [flow::read_text $path] \n] \n] {
    incr number
    if {$number == 1 && ![string match "# generated by scripts/abstract_pins.tcl *" $line]} {
      lappend unparsed "1: not generated, $line"
    }
    if {[string index $line 0] eq "#"} continue
    if {[regexp "^size ($number_pattern) ($number_pattern)\$" $line -> width height]} {
      set size [list [expr {round($width * $dbu)}] [expr {round($height * $dbu)}]]
    } elseif {[regexp "^pin (\\S+) (INPUT|OUTPUT|INOUT) (\\S+) ($number_pattern) ($number_pattern) ($number_pattern) ($number_pattern)\$" $line -> name direction layer x1 y1 x2 y2]} {
      dict set directions $name $direction
      dict lappend shapes $name [list $layer {*}[lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]]
    } else {
      lappend unparsed "$number: $line"
    }
  }
  if {[llength $size] != 2} {
    lappend unparsed "no size"
  }
  return [list $size $directions $shapes $unparsed]
}

proc shape_text {shape} {
  lassign $shape layer x1 y1 x2 y2
  return [format "%s %.3f %.3f %.3f %.3f" $layer [flow::microns $x1] [flow::microns $y1] [flow::microns $x2] [flow::microns $y2]]
}

if {[dict exists $target release_pins]} {
  set table [expr {[info exists ::env(RELEASE_PINS)] ? $::env(RELEASE_PINS) : [file join $flow::root [dict get $target release_pins]]}]
  set label [file tail $table]
  set dbu [$block getDbUnitsPerMicron]
  if {![file exists $table]} {
    check 0 "LEF against $label: no table at $table"
  } elseif {![info exists abstract] || [llength $unparsed]} {
    check 0 "LEF against $label: the abstract is unread"
  } else {
    lassign [read_pin_table $table $dbu] release_size release_directions release_shapes table_unparsed
    if {[llength $table_unparsed]} {
      check 0 "LEF against $label: [llength $table_unparsed] lines unparsed [lrange $table_unparsed 0 1]"
    } else {
      lassign [dict get $abstract size] width height
      lassign $release_size release_width release_height
      check [expr {$width == $release_width && $height == $release_height}] [format "LEF size %.3f x %.3f um against %s, %.3f x %.3f um" \
        [flow::microns $width] [flow::microns $height] $label [flow::microns $release_width] [flow::microns $release_height]]

      set pins [dict get $abstract pins]
      set missing [lsort -dictionary [lmap name [dict keys $release_directions] {expr {[dict exists $pins $name] ? [continue] : $name}}]]
      set added [lsort -dictionary [lmap name [dict keys $pins] {expr {[dict exists $release_directions $name] ? [continue] : $name}}]]
      set same 0
      set changed {}
      foreach name [lsort -dictionary [dict keys $release_directions]] {
        if {![dict exists $pins $name]} continue
        set direction [dict get $pins $name direction]
        set now [lsort -dictionary [dict get $pins $name shapes]]
        set before [lsort -dictionary [dict get $release_shapes $name]]
        if {$direction eq [dict get $release_directions $name] && $now eq $before} {
          incr same
        } elseif {$direction ne [dict get $release_directions $name]} {
          lappend changed "$name $direction, was [dict get $release_directions $name]"
        } elseif {[llength $now] == 1 && [llength $before] == 1} {
          lappend changed "$name [shape_text [lindex $now 0]], was [shape_text [lindex $before 0]]"
        } else {
          lappend changed "$name [llength $now] shapes, was [llength $before], [llength [lmap shape $now {expr {$shape in $before ? [continue] : $shape}}]] new"
        }
      }
      set message "LEF pins against $label: $same of [dict size $release_directions] with the same direction, layer and place"
      foreach {label names} [list missing $missing added $added changed $changed] {
        if {[llength $names]} {
          append message ", [llength $names] $label {[join [lrange $names 0 2] {; }]}"
        }
      }
      check [expr {$same == [dict size $release_directions] && ![llength $added]}] $message
    }
  }
}

# IR drop from each level's sign-off report
# drops add down the hierarchy, so every partition is checked with the top
if {$design eq "upf_slice"} {
  set reports [expr {[info exists ::env(SIGNOFF_REPORTS)] ? $::env(SIGNOFF_REPORTS) : [file join [file dirname $flow::build] signoff]}]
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

# power from each level's sign-off report, which must be that level's own
if {$design eq "upf_slice"} {
  set levels [concat [dict keys $power_limits] upf_slice]
  foreach level $levels {
    set name [expr {$level eq "upf_slice" ? "the slice" : $level}]
    set limit [expr {$level eq "upf_slice" ? $slice_power_limit : [dict get $power_limits $level]}]
    set path [file join $reports $level report.json]
    if {![file exists $path]} {
      check 0 "power of $name: no report at $path"
      continue
    }
    set text [flow::read_text $path]
    set top ""
    regexp {"top":\s*"([^"]*)"} $text -> top
    if {$top ne $level} {
      check 0 "power of $name: $path is the report of [expr {$top eq "" ? "no level" : $top}]"
      continue
    }
    if {![regexp {"power_mw":\s*([-+0-9.eE]+)} $text -> power]} {
      check 0 "power of $name: $path holds no power_mw"
      continue
    }
    check [expr {$power <= $limit}] [format "power of %s %.3f mW, at most %.3f mW" $name $power $limit]
    dict set level_power $level $power
    dict set level_text $level $text
  }

  # the top's own cells, what the slice's figure holds beyond its partitions.
  # The slice's run counts a partition only where the partition's own run
  # judged the same layout, so the partitions that it counted must add up to
  # those runs' figures.
  if {[info exists level_power] && [dict size $level_power] == 3} {
    set partitions [expr {4 * [dict get $level_power rule_bank] + [dict get $level_power hdr_pipe]}]
    if {![regexp {"macro_power_mw":\s*([-+0-9.eE]+)} [dict get $level_text upf_slice] -> counted]} {
      check 0 "power of the top's own cells: the slice's report holds no macro_power_mw"
    } elseif {abs($counted - $partitions) > 0.01} {
      check 0 [format "power of the top's own cells: the slice's report counts %.3f mW of partitions, their own runs %.3f mW" $counted $partitions]
    } else {
      set own [expr {[dict get $level_power upf_slice] - $partitions}]
      check [expr {$own <= $top_power_limit}] [format "power of the top's own cells %.3f mW, at most %.3f mW" $own $top_power_limit]
    }
  } else {
    check 0 "power of the top's own cells: a figure is missing"
  }
}

finish
