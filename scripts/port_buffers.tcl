# The top's stream and timestamp port buffers at a stage against their places
# in the floorplan: each must be the one cell on its port's net inside the
# slice, a buffer, fixed, and at its floorplan origin (sizing is allowed). The
# lead of each bank's registers over the top's mean, on the stage's extracted
# wires at SS, must lie within the top's bank_clock_lead. Output wires and
# hold cells are reported beside them.

source [file join [file dirname [info script]] .. flow lib common.tcl]
set start [expr {[info exists ::env(START)] ? $::env(START) : "floorplan"}]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set table_file [expr {[info exists ::env(TABLE)] ? $::env(TABLE) : [file join $flow::build port_buffers.txt]}]
set failures 0
proc check {ok message} {
  puts [format "%-5s %s" [expr {$ok ? "PASS" : "FAIL"}] $message]
  if {!$ok} {
    incr ::failures
  }
}
proc finish {} {
  puts [expr {$::failures ? "port_buffers: $::failures failed" : "port_buffers: all passed"}]
  exit [expr {$::failures ? 1 : 0}]
}

# the buffer of each port at a stage, as {port name master x y status}
proc port_buffers {} {
  set block [flow::block]
  set found {}
  foreach port [lsort -dictionary [flow::ports hin_* hout_* ts_ns*]] {
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set cells [lmap iterm [$net getITerms] {$iterm getInst}]
    if {[llength $cells] == 0} continue
    if {[llength $cells] != 1} {
      lappend found [list $port "" "[llength $cells] cells" 0 0 ""]
      continue
    }
    set inst [lindex $cells 0]
    lassign [$inst getLocation] x y
    lappend found [list $port [$inst getName] [[$inst getMaster] getName] $x $y [$inst getPlacementStatus]]
  }
  return $found
}

# places at the start, from its DEF
set start_file [file join $flow::build $start.def]
if {![file exists $start_file]} {
  check 0 "no layout $start_file"
  finish
}
set text [flow::read_text $start_file]
set components [string range $text [string first "\nCOMPONENTS " $text] [string first "\nEND COMPONENTS" $text]]
set origin [dict create]
foreach {-> name master status x y} [regexp -all -inline {\n\s*-\s+(\S+)\s+(\S+)(?:\s+\+\s+SOURCE\s+\S+)?\s+\+\s+(FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $components] {
  if {$status eq "FIXED"} {
    dict set origin $name [list $x $y]
  }
}
puts "port_buffers: [dict size $origin] fixed cells in $start_file"

flow::load_stage $stage
if {[info exists ::env(EDIT)]} {
  source $::env(EDIT)
}
set block [flow::block]
set dbu [$block getDbUnitsPerMicron]
set moved {}
set count 0
set masters [dict create]
set wire_total 0.0
set routed 0
set table [open $table_file w]
puts $table [format "%-16s %-16s %-22s %10s %10s %10s" port buffer master x_um y_um wire_um]
foreach buffer [port_buffers] {
  lassign $buffer port name master x y status
  if {$name eq ""} {
    check 0 "$port: $master on its net at $stage"
    continue
  }
  if {![dict exists $origin $name]} {
    check 0 "$port: $name ($master) is not a fixed cell of $start"
    continue
  }
  lassign [dict get $origin $name] start_x start_y
  incr count
  if {![string match BUF* $master]} {
    check 0 "$port: $name is a $master"
  }
  if {$x != $start_x || $y != $start_y || $status ne "FIRM"} {
    lappend moved [format "%s %s (%.3f, %.3f) to (%.3f, %.3f) %s" $port $name \
      [flow::microns $start_x] [flow::microns $start_y] [flow::microns $x] [flow::microns $y] $status]
  }
  dict incr masters $master
  set output [[$block findInst $name] getFirstOutput]
  set length 0.0
  set wire [[$output getNet] getWire]
  if {$wire ne "NULL"} {
    set length [flow::microns [$wire getLength]]
    incr routed
  }
  set wire_total [expr {$wire_total + $length}]
  puts $table [format "%-16s %-16s %-22s %10.3f %10.3f %10.3f" $port $name $master \
    [flow::microns $x] [flow::microns $y] $length]
}
close $table
foreach line [lrange $moved 0 9] {
  puts "      moved: $line"
}
check [expr {$count > 0 && [llength $moved] == 0}] "[llength $moved] of $count port buffers moved or not fixed between $start and $stage"
puts "      masters at $stage: [join [lmap {master count} [lsort -stride 2 -index 0 $masters] {format "%s %d" $master $count}] {, }]"
puts [format "      output wires at %s: %.1f um over %d routed nets" $stage $wire_total $routed]

# hold cells, and the banks' lead on the extracted wires at SS
set hold 0
foreach inst [$block getInsts] {
  if {[regexp {^hold\d+$} [$inst getName]]} {
    incr hold
  }
}
puts "      hold cells at $stage: $hold"
set spef [file join $flow::build $stage.spef]
if {[file exists $spef]} {
  read_spef $spef
  set ::clock_tree_built 1
  flow::read_constraints
  set_propagated_clock [all_clocks]
  set top_total 0.0
  set top_count 0
  foreach pin [all_registers -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $::partitions} continue
    set top_total [expr {$top_total + [get_property $pin arrival_max_rise]}]
    incr top_count
  }
  set top_mean [expr {$top_total / $top_count}]
  lassign $::bank_clock_lead lead_low lead_high
  set latency [string trim [flow::read_text [file join [file dirname $flow::build] rule_bank rule_bank_SS.latency]]]
  foreach inst [lsort [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rule_bank"} continue
    $inst getName
  }]] {
    set arrival [get_property [get_pins $inst/clk] arrival_max_rise]
    set lead [expr {$top_mean - $arrival - $latency}]
    check [expr {$lead >= $lead_low && $lead <= $lead_high}] [format \
      "%s's registers %.1f ps ahead of the top's (%s to %s ps): top's mean %.1f ps, clock pin %.1f ps, latency %.1f ps" \
      $inst $lead $lead_low $lead_high $top_mean $arrival $latency]
  }
} else {
  check 0 "no extracted wires at $spef for the banks' lead"
}
finish
