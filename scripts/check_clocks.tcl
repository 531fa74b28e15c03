source [file join [file dirname [info script]] .. flow lib common.tcl]
set out [file normalize $::env(OUT_DIR)]
set spef [file normalize $::env(SPEF)]
set targets [expr {[info exists ::env(TARGETS)] ? $::env(TARGETS) : [file join $flow::root flow clock_targets.tcl]}]
set name "$design $corner"

set failures 0
proc verdict {ok message} {
  puts [format "%-5s %s" [expr {$ok ? "PASS" : "FAIL"}] [string trimright $message]]
  if {!$ok} {
    incr ::failures
  }
}
proc finish {} {
  puts [expr {$::failures ? "check_clocks $::name: $::failures failed" : "check_clocks $::name: all passed"}]
  exit [expr {$::failures ? 1 : 0}]
}

set inputs [list [file join $flow::build final.odb] $spef $targets $sdc_file]
set missing {}
foreach path $inputs {
  if {![file exists $path]} {
    lappend missing $path
  }
}
verdict [expr {[llength $missing] == 0}] "$name inputs: [llength $missing] of [llength $inputs] missing $missing"
if {[llength $missing]} {
  finish
}
source $targets
if {[info exists ::env(EDIT)]} {
  source $::env(EDIT)
}
set figures {}
if {[dict exists $clock_skew_bound $design] && [dict exists $clock_insertion $design $corner]} {
  set figures [concat [dict get $clock_skew_bound $design] [dict get $clock_insertion $design $corner] $clock_insertion_tolerance]
}
set parsed [expr {[llength $figures] == 4}]
foreach figure $figures {
  set parsed [expr {$parsed && [string is double -strict $figure]}]
}
verdict $parsed "$name targets in [file tail $targets]: skew bound, mean, latest and tolerance [expr {$parsed ? $figures : "not found as four figures: $figures"}]"
if {!$parsed} {
  finish
}
lassign $figures bound stated_mean stated_latest tolerance

# The constraints are read without their set_driving_cell lines, as the
# partitions' timing views and latency files are written, so that the
# insertion delay here and there leaves out the clock port's driver alike
# (about 15 to 20 ps at SS).
file mkdir $out
set lines [split [flow::read_text $sdc_file] \n]
set sdc_file [file join $out ${design}_$corner.$mode.sdc]
set channel [open $sdc_file w]
puts $channel [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] \n]
close $channel

set ::clock_tree_built 1
flow::load_stage final "" $spef
set_propagated_clock [all_clocks]

# every register clocked. Each line of check_setup counts but the layout
# tool's own notes that do not concern clocks (tools/).
set notes [expr {[info commands flow::timer_notes] ne "" ? [flow::timer_notes] : {}}]
with_output_to_variable unclocked {check_setup -verbose -no_clock}
set findings {}
foreach line [split $unclocked \n] {
  if {[string trim $line] eq ""} continue
  set note 0
  foreach pattern $notes {
    if {[string match $pattern $line]} {
      set note 1
    }
  }
  if {$note} {
    puts "      note: $line"
  } else {
    lappend findings $line
  }
}
verdict [expr {[llength $findings] == 0}] "$name check_setup -no_clock: [llength $findings] lines [lrange $findings 0 3]"

# the level's own registers, without memories, clock gates and partitions
set partition_cells [expr {[info exists ::partitions] ? $::partitions : {}}]
set registers {}
set unreached {}
foreach pin [all_registers -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match fakeram* $cell] || [string match ICG* $cell] || $cell in $partition_cells} continue
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e20 || abs($early) > 1e20} {
    lappend unreached [get_full_name $pin]
    continue
  }
  lappend registers [list [get_full_name $pin] $early $late [expr {($early + $late) / 2}]]
}
verdict [expr {[llength $registers] > 0 && [llength $unreached] == 0}] \
  "$name registers: [llength $registers] with a clock arrival, [llength $unreached] without [lrange $unreached 0 3]"
if {[llength $registers] == 0} {
  finish
}

# skew over the midway arrivals, which with the symmetric derates are the
# arrivals without them, as the tree builder balances them
set by_midway [lsort -real -index 3 $registers]
lassign [lindex $by_midway 0] first_pin - - first
lassign [lindex $by_midway end] last_pin - - last
set skew [expr {$last - $first}]
set late_times [lmap register $registers { lindex $register 2 }]
set early_times [lmap register $registers { lindex $register 1 }]
verdict [expr {$skew <= $bound}] [format "%s skew %.1f ps, at most %s ps: midway arrivals %.1f (%s) to %.1f ps (%s), late %.1f ps, early %.1f ps" \
  $name $skew $bound $first $first_pin $last $last_pin \
  [expr {[tcl::mathfunc::max {*}$late_times] - [tcl::mathfunc::min {*}$late_times]}] \
  [expr {[tcl::mathfunc::max {*}$early_times] - [tcl::mathfunc::min {*}$early_times]}]]

# insertion delay: the mean midway arrival and the latest late arrival
set mean [expr {[tcl::mathop::+ {*}[lmap register $registers { lindex $register 3 }]] / [llength $registers]}]
set latest [tcl::mathfunc::max {*}$late_times]
foreach {label measured stated} [list mean $mean $stated_mean latest $latest $stated_latest] {
  verdict [expr {abs($measured - $stated) <= $tolerance}] [format "%s insertion delay, %s %.1f ps, stated %.1f +- %.1f ps" \
    $name $label $measured $stated $tolerance]
}

# the wire from the cell that drives each partition's clock pin to the pin,
# which flat timing, where the pin is no cell, adds to the driver's arrival
if {[llength $partition_cells]} {
  set wires {}
  set instances {}
  foreach part $partition_cells {
    lappend instances {*}[get_cells -quiet * -filter "ref_name == $part"]
  }
  foreach cell $instances {
    set pin [get_pins [get_full_name $cell]/clk]
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    lappend wires [format "%s %.2f" [get_full_name $cell] [expr {[get_property $pin arrival_max_rise] - [get_property $driver arrival_max_rise]}]]
  }
  set channel [open [file join $out ${design}_${corner}_partition_clock_wires.txt] w]
  puts $channel [join $wires \n]
  close $channel
  puts "      partition clock wires: [join $wires {, }] ps"
}

# the latency file beside the level's timing views must hold the same mean,
# because the level above counts its side of every port budget from it
set latency_file [file join $flow::build ${design}_$corner.latency]
if {[file exists $latency_file]} {
  set latency [string trim [flow::read_text $latency_file]]
  verdict [expr {[string is double -strict $latency] && abs($mean - $latency) <= 1.0}] \
    [format "%s latency file %s reads %s ps, measured mean %.1f ps, within 1 ps" $name [file tail $latency_file] $latency $mean]
} else {
  verdict 0 "$name latency file: none at $latency_file"
}
finish
