source [file join [file dirname [info script]] .. flow lib common.tcl]

set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "paths"}]
if {[info exists ::env(SDC)] && $::env(SDC) ne ""} {
  set sdc_file [file normalize $::env(SDC)]
}
set out_dir [file normalize $::env(OUT_DIR)]
set label [expr {$report eq "cells" ? "scan_paths $design cells $corner" : "scan_paths $design $mode $corner"}]

proc cannot_run {message} {
  puts "FAIL  $::label: cannot run, $message"
  exit 1
}

if {$report eq "paths" && ($mode ne "func" || $corner ni {SS FF})} {
  cannot_run "the paths are judged in mode func at SS and FF, not $mode at $corner"
}
if {$report eq "cells" && $corner ne "TT"} {
  cannot_run "the cells are reported at TT, not $corner"
}
if {$report ni {paths cells}} {
  cannot_run "REPORT is $report, not paths or cells"
}
foreach path [list [file join $flow::build final.odb] [file join $flow::build final.spef] $sdc_file] {
  if {![file isfile $path]} {
    cannot_run "no file at $path"
  }
}

set ::clock_tree_built 1
flow::load_stage final "" [file join $flow::build final.spef]
set_propagated_clock [all_clocks]
file mkdir $out_dir

# scan pins of the level's own cells and of its partitions
set flops [get_cells -quiet * -filter "ref_name =~ SDFH*"]
set gates [get_cells -quiet * -filter "ref_name =~ ICG*"]
set partition_names [expr {[info exists ::partitions] ? $::partitions : {}}]
set partition_cells {}
foreach part $partition_names {
  lappend partition_cells {*}[get_cells -quiet * -filter "ref_name == $part"]
}
set flop_si [get_pins -quiet -of_objects $flops -filter "lib_pin_name == SI"]
set flop_se [get_pins -quiet -of_objects $flops -filter "lib_pin_name == SE"]
set gate_se [get_pins -quiet -of_objects $gates -filter "lib_pin_name == SE"]
set partition_scan [get_pins -quiet -of_objects $partition_cells -filter "lib_pin_name == scan_en || lib_pin_name =~ scan_in*"]
set scan_en [get_ports -quiet scan_en]
set scan_in [get_ports -quiet scan_in*]
set scan_out [get_ports -quiet scan_out*]
if {![llength $flop_si] || ![llength $scan_en] || ![llength $scan_in] || ![llength $scan_out]} {
  cannot_run "[llength $flop_si] scan flops, [llength $scan_en] scan_en, [llength $scan_in] scan_in and [llength $scan_out] scan_out ports"
}
foreach cell $partition_cells {
  set pins [get_pins -quiet -of_objects $cell -filter "lib_pin_name == scan_en || lib_pin_name =~ scan_in*"]
  if {[llength $pins] < 2} {
    cannot_run "partition [get_full_name $cell] has [llength $pins] scan_en and scan_in pins"
  }
}

if {$report eq "paths"} {
  # The kit's SDFH flops keep an unconditional setup and hold arc on SI beside
  # the two that hold only with SE high, so a case analysis on scan_en alone
  # leaves every SI timed.
  set delay [expr {$corner eq "SS" ? "max" : "min"}]
  set check [expr {$corner eq "SS" ? "setup" : "hold"}]

  # paths into scan_out are listed but not judged, because they start at a
  # function flop and no case analysis on scan_en removes them
  set classes [list \
    "scan_en port" from $scan_en 1 \
    "scan_in ports" from $scan_in 1 \
    "flop SI" to $flop_si 1 \
    "flop SE" to $flop_se 1 \
    "gate SE" to $gate_se 1 \
    "partition scan pins" to $partition_scan 1 \
    "scan_out ports" to $scan_out 0]

  set channel [open [file join $out_dir ${design}_${mode}_$corner.rpt] w]
  puts $channel "shift paths that mode $mode times in $design at $corner ($check), final layout"
  puts $channel "constraints $sdc_file"
  puts $channel ""
  puts $channel [format "%-20s %6s %10s %10s  %s" class pins endpoints "worst ps" judged]
  set limit 100000
  set ends [dict create]
  set parts {}
  set examples {}
  foreach {name direction objects judged} $classes {
    if {![llength $objects]} continue
    set paths [find_timing_paths -path_delay $delay -$direction $objects -group_path_count $limit -endpoint_path_count 1]
    if {[llength $paths] >= $limit} {
      cannot_run "$name: the search stops at $limit endpoints"
    }
    set worst ""
    set listed {}
    foreach path $paths {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      set end [get_full_name [get_property $path endpoint]]
      lappend listed [list $slack [get_full_name [get_property $path startpoint]] $end]
      if {$judged} {
        dict set ends $end 1
      }
    }
    set shown [expr {$worst eq "" ? "-" : [format %.1f $worst]}]
    puts $channel [format "%-20s %6d %10d %10s  %s" $name [llength $objects] [llength $paths] $shown [expr {$judged ? "yes" : "no"}]]
    if {$judged && [llength $paths]} {
      lappend parts "$name [llength $paths] ($shown ps)"
    }
    if {[llength $paths]} {
      lappend examples $name $direction $objects [lrange [lsort -real -index 0 $listed] 0 4]
    }
  }

  # the worst endpoints of each class, and the worst path in full
  puts $channel ""
  foreach {name direction objects worst} $examples {
    puts $channel "$name, worst endpoints:"
    foreach row $worst {
      puts $channel [format "  %8.1f  %s -> %s" {*}$row]
    }
  }
  foreach {name direction objects worst} $examples {
    puts $channel ""
    puts $channel "$name, worst path:"
    with_output_to_variable text {
      report_checks -path_delay $delay -$direction $objects -group_path_count 1 -digits 1
    }
    puts $channel [string trim $text]
  }
  close $channel

  # The cut at SI holds only where its flop selects D, so every scan enable,
  # of the flops, the clock gates and the partitions, must be 0 by the
  # timer's constant propagation.
  set enables [concat $flop_se $gate_se [get_pins -quiet -of_objects $partition_cells -filter "lib_pin_name == scan_en"]]
  set free {}
  foreach pin $enables {
    if {[sta::pin_sim_logic_value $pin] ne "0"} {
      lappend free [get_full_name $pin]
    }
  }
  set held_low [expr {[llength $free] == 0}]
  puts [format "%-5s %s: %d of %d scan enables held low %s" [expr {$held_low ? "PASS" : "FAIL"}] $label \
    [expr {[llength $enables] - [llength $free]}] [llength $enables] [lrange $free 0 2]]

  set count [dict size $ends]
  if {$count} {
    puts "FAIL  $label: $count endpoints on shift paths, [join $parts {, }]"
    exit 1
  }
  if {!$held_low} {
    exit 1
  }
  set pins [list "[llength $flop_si] flop SI" "[llength $flop_se] flop SE" "[llength $gate_se] gate SE"]
  if {[llength $partition_scan]} {
    lappend pins "[llength $partition_scan] partition scan pins"
  }
  puts "PASS  $label: 0 endpoints on shift paths, of [join $pins {, }]"
  exit 0
}

# a repeater is a buffer, a hold delay cell or an inverter, the only cells
# that the flow puts on a scan net
proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc is_scan_input {iterm} {
  set pin [[$iterm getMTerm] getName]
  set master [[[$iterm getInst] getMaster] getName]
  return [expr {($pin eq "SI" && [string match SDFH* $master]) || ($master in $::partition_names && [string match scan_in* $pin])}]
}

# whether a net reaches a scan input or scan_out through repeaters, and
# whether it reaches anything else
set reach [dict create]
proc net_reach {net} {
  set id [$net getId]
  if {[dict exists $::reach $id]} {
    return [dict get $::reach $id]
  }
  set scan 0
  set other 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    if {[string match scan_out* [$bterm getName]]} {
      set scan 1
    } else {
      set other 1
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_repeater $inst] && [output_net $inst] ne "NULL"} {
      lassign [net_reach [output_net $inst]] below_scan below_other
      set scan [expr {$scan || $below_scan}]
      set other [expr {$other || $below_other}]
    } elseif {[is_scan_input $iterm]} {
      set scan 1
    } else {
      set other 1
    }
  }
  dict set ::reach $id [list $scan $other]
  return [list $scan $other]
}

# scan_en networks
set block [flow::block]
set network {}
set loads [dict create]
set others {}
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      lappend network $inst
      if {[output_net $inst] ne "NULL"} {
        lappend nets [output_net $inst]
      }
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "SE" && [string match SDFH* $master]} {
      dict incr loads "flop SE"
    } elseif {$pin eq "SE" && [string match ICG* $master]} {
      dict incr loads "gate SE"
    } elseif {$pin eq "scan_en" && $master in $partition_names} {
      dict incr loads "partition scan_en"
    } else {
      dict incr loads other
      lappend others "[$inst getName]/$pin"
    }
  }
}

# scan hops, from each chain element's output (a scan_in port, a flop's QN,
# a partition's scan_out pin) to the next scan input or scan_out. A repeater
# on a hop is shift only when its output reaches nothing else.
set starts {}
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    lappend starts [$bterm getNet]
  }
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm getNet] ne "NULL" && (($pin eq "QN" && [string match SDFH* $master]) || ($master in $partition_names && [string match scan_out* $pin]))} {
      lappend starts [$iterm getNet]
    }
  }
}
set hops [dict create]
set reached [dict create]
set nets $starts
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      dict incr reached [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_repeater $inst] && [output_net $inst] ne "NULL"} {
      lassign [net_reach [output_net $inst]] scan other
      if {$scan} {
        dict set hops [$inst getName] [list $inst [expr {!$other}]]
        lappend nets [output_net $inst]
      }
    } elseif {[is_scan_input $iterm]} {
      dict incr reached "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
set inputs [expr {[llength $flop_si] + [llength $partition_scan] - [llength $partition_cells] + [llength $scan_out]}]
set twice [dict size [dict filter $reached value {[2-9]*}]]
if {[dict size $reached] != $inputs || $twice} {
  cannot_run "the hops reach [dict size $reached] of $inputs scan inputs and scan_out ports, $twice of them twice"
}

# Leakage is the kit's unconditional figure of each cell at TT. The timer
# weighs a state such as (A * Y) of a buffer as if A and Y were independent,
# and so reads about half of it.
set leakage [dict create]
foreach library [flow::cell_libraries TT] {
  set channel [open $library rb]
  if {[string match *.gz $library]} {
    zlib push gunzip $channel
  }
  set text [read $channel]
  close $channel
  if {![regexp {leakage_power_unit : "1pW"} $text]} {
    cannot_run "[file tail $library] gives leakage in another unit than 1pW"
  }
  regsub -all {\n  cell \(} $text "\x01" text
  foreach chunk [lrange [split $text "\x01"] 1 end] {
    regexp {^([^)]+)\)} $chunk -> name
    set sum ""
    foreach {group body} [regexp -all -inline {leakage_power \(\) \{([^\}]*)\}} $chunk] {
      if {![string match *when* $body] && [regexp {value : ([-0-9.eE+]+)} $body -> value]} {
        set sum [expr {($sum eq "" ? 0.0 : $sum) + $value}]
      }
    }
    if {$sum ne ""} {
      dict set leakage $name $sum
    }
  }
}

proc cell_figures {insts} {
  set area 0.0
  set kit 0.0
  set timer 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [flow::microns [$master getWidth]] * [flow::microns [$master getHeight]]}]
    if {![dict exists $::leakage [$master getName]]} {
      cannot_run "no leakage of [$master getName] in the TT libraries"
    }
    set kit [expr {$kit + [dict get $::leakage [$master getName]] * 1e-6}]
    set timer [expr {$timer + [lindex [sta::instance_power [sta::db_to_sta_inst $inst] [sta::cmd_scene]] 2] * 1e6}]
  }
  return [list [llength $insts] $area $kit $timer]
}

set groups [dict create]
dict set groups "scan_en network" $network
dict set groups "scan hops" [lmap {name entry} $hops {lindex $entry 0}]
dict set groups "shift only, delay cells" {}
dict set groups "shift only, other repeaters" {}
foreach {name entry} $hops {
  lassign $entry inst only
  if {!$only} continue
  set group [expr {[string match HB* [[$inst getMaster] getName]] ? "shift only, delay cells" : "shift only, other repeaters"}]
  dict lappend groups $group $inst
}
set logic {}
foreach inst [$block getInsts] {
  if {![flow::is_macro $inst] && [[$inst getMaster] getName] ni $flow::physical_cells} {
    lappend logic $inst
  }
}
dict set groups "all standard cells" $logic

set channel [open [file join $out_dir ${design}_cells.rpt] w]
puts $channel "cells on the scan_en networks and the scan hops of $design, final layout, leakage at $corner"
puts $channel ""
puts $channel [format "%-28s %7s %7s %10s %14s %14s" group cells HB "area um2" "leakage uW" "timer's uW"]
foreach {group insts} $groups {
  set figures($group) [cell_figures $insts]
  lassign $figures($group) count area kit timer
  set delay_cells [llength [lsearch -all -glob [lmap inst $insts {[$inst getMaster] getName}] HB*]]
  puts $channel [format "%-28s %7d %7d %10.2f %14.3f %14.3f" $group $count $delay_cells $area $kit $timer]
}
puts $channel ""
puts $channel "scan_en loads: [join [lmap {kind count} $loads {format "%s %d" $kind $count}] {, }]"
if {[llength $others]} {
  puts $channel "loads other than test enables: [join [lrange $others 0 9] {, }]"
}
puts $channel "scan inputs and scan_out ports reached from a chain element: [dict size $reached] of $inputs"
close $channel
puts [format "%s: scan_en network %d cells (%.2f um2, %.3f uW), scan hops %d (%.2f um2, %.3f uW), shift only %d delay cells (%.2f um2, %.3f uW) and %d other repeaters (%.2f um2, %.3f uW)" $label \
  {*}[lrange $figures(scan_en network) 0 2] {*}[lrange $figures(scan hops) 0 2] \
  {*}[lrange $figures(shift only, delay cells) 0 2] {*}[lrange $figures(shift only, other repeaters) 0 2]]
