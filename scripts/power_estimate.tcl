source [file join [file dirname [info script]] .. flow lib common.tcl]

set stage $::env(STAGE)
set saif $::env(SAIF)
set scope $::env(SCOPE)
set out $::env(OUT_DIR)
set label "power_estimate $design $stage $corner"
set min_annotated 0.95

proc fail {message} {
  puts "FAIL  $::label: $message"
  exit 1
}

foreach path [list $saif $::env(LIMITS) [file join $flow::build $stage.odb]] {
  if {![file exists $path]} {
    fail "no file at $path"
  }
}

# layout and wires of the stage
if {$stage eq "final"} {
  set spef [file join $flow::build final.spef]
  if {![file exists $spef]} {
    fail "no SPEF at $spef"
  }
  flow::load_stage final "" $spef
  set wires "extracted SPEF"
} elseif {$stage eq "placed"} {
  flow::load_stage placed
  estimate_parasitics -placement
  set wires "wires estimated from placement, no clock tree (ideal clock nets, the tree's buffers and wires not counted)"
} else {
  fail "unknown stage $stage"
}

# activity of the workload run
# pins left at the timer's default activity would stand in for the workload,
# so an estimate with fewer than 95% of its pins from the run is refused
read_saif -scope $scope $saif
set pins 0
set annotated 0
foreach inst [get_cells *] {
  if {[$inst liberty_cell] eq "NULL"} continue
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    incr pins
    if {[lindex [get_property $pin activity] 2] in {saif vcd user}} {
      incr annotated
    }
  }
}
set share [expr {$pins ? double($annotated) / $pins : 0.0}]
puts [format "      %s: %d of %d pins (%.1f%%) take their activity from %s" $label $annotated $pins [expr {100 * $share}] [file tail $saif]]
if {$share < $min_annotated} {
  fail [format "only %.1f%% of the pins annotated, at least %.0f%%" [expr {100 * $share}] [expr {100 * $min_annotated}]]
}

report_power -digits 6 > [file join $out power.rpt]
set groups [dict create]
foreach {- name total} [regexp -all -inline -line {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+\S+\s+\S+\s+\S+\s+(\S+)} [flow::read_text [file join $out power.rpt]]] {
  dict set groups $name $total
}
puts [flow::read_text [file join $out power.rpt]]
if {[dict size $groups] != 6} {
  fail "report_power gave [dict size $groups] of 6 groups"
}
proc group_mw {groups name} {
  return [expr {1000.0 * [dict get $groups $name]}]
}

# memories at the power that the specification adds to each. At the top the
# macro group holds the partitions alone, whose pins and output nets their own
# estimates count, so the top's figure is its own cells.
set added [dict create]
foreach {- name value} [regexp -all -inline -line {^macro_mw\.(\S+)\s*=\s*([0-9.]+)} [flow::read_text $::env(LIMITS)]] {
  dict set added $name $value
}
set memories 0
set memory_mw 0.0
set partition_count 0
foreach inst [[flow::block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} continue
  if {[info exists ::partitions] && $master in $::partitions} {
    incr partition_count
  } elseif {[dict exists $added $master]} {
    incr memories
    set memory_mw [expr {$memory_mw + [dict get $added $master]}]
  } else {
    fail "macro [$inst getName] ($master) has no power in $::env(LIMITS)"
  }
}

if {$partition_count && $memories} {
  fail "$partition_count partitions and $memories memories, which the macro group does not tell apart"
}

set cells_mw [expr {[group_mw $groups Sequential] + [group_mw $groups Combinational] + [group_mw $groups Clock] + [group_mw $groups Pad]}]
set liberty_mw [group_mw $groups Macro]
if {$partition_count} {
  set total_mw $cells_mw
  set parts [format "cells %.3f mW, the %d partition instances left out" $cells_mw $partition_count]
} else {
  set total_mw [expr {$cells_mw + $liberty_mw + $memory_mw}]
  set parts [format "cells %.3f mW, memories %.3f mW by their Liberty and %d x %.1f mW added" $cells_mw $liberty_mw $memories \
    [expr {$memories ? $memory_mw / $memories : 0.0}]]
}
set notes [list $wires]
if {$memories} {
  lappend notes "memory Liberty is typical only, so memory power is the same at every corner"
}

set summary [open [file join $out power.txt] w]
puts $summary "level $design"
puts $summary "stage $stage"
puts $summary "corner $corner"
puts $summary [format "power_mw %.3f" $total_mw]
puts $summary [format "cells_mw %.3f" $cells_mw]
puts $summary [format "memory_liberty_mw %.3f" [expr {$partition_count ? 0.0 : $liberty_mw}]]
puts $summary [format "memory_added_mw %.3f" $memory_mw]
puts $summary [format "annotated %.4f" $share]
close $summary

puts [format "%s: %.2f mW (estimate), %s" $label $total_mw $parts]
foreach note $notes {
  puts "      note: $note"
}
