# power at TT, as the drop estimate takes it
set ::env(CORNER) TT
set supply_volts 0.70

source [file join [file dirname [info script]] .. flow lib common.tcl]
source [file join [file dirname [info script]] .. flow lib grid.tcl]
set saif $::env(SAIF)
set scope $::env(SCOPE)
set spef_file [file join $flow::build final.spef]
set label "ir_columns $design final TT"

proc fail {message} {
  puts "FAIL  $::label: $message"
  exit 1
}

foreach path [list $saif $spef_file [file join $flow::build final.odb]] {
  if {![file exists $path]} {
    fail "no file at $path"
  }
}
flow::load_stage final "" $spef_file

# cells by column of rows, by the middle of each cell. Taps, decap and fill
# count in the power but not among the cells.
set columns [flow::row_columns]
set cells {}
set outside 0
foreach inst [get_cells *] {
  set db_inst [sta::sta_to_db_inst $inst]
  if {[flow::is_macro $db_inst]} continue
  set box [$db_inst getBBox]
  set x [flow::microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set column -1
  for {set i 0} {$i < [llength $columns]} {incr i} {
    lassign [lindex $columns $i] x0 x1
    if {$x >= $x0 - 1e-6 && $x <= $x1 + 1e-6} {
      set column $i
      break
    }
  }
  if {$column < 0} {
    incr outside
  }
  lappend cells [list $inst $column [expr {[[$db_inst getMaster] getName] ni $flow::physical_cells}]]
}

# power and hot cells of each column at the activity in force. A hot cell
# has an output toggling at least hot_transitions times a clock cycle, and
# activity is given a second with the period in ps.
set hot_transitions 4
set period [get_property [lindex [all_clocks] 0] period]
proc column_sums {} {
  set sums [dict create]
  foreach cell $::cells {
    lassign $cell inst column logic
    set watts [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
    set most 0.0
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
      set most [expr {max($most, [lindex [get_property $pin activity] 0])}]
    }
    if {![dict exists $sums $column]} {
      dict set sums $column {0 0 0.0}
    }
    lassign [dict get $sums $column] count hot total
    if {$most * $::period * 1e-12 >= $::hot_transitions} {
      incr hot
    }
    dict set sums $column [list [incr count $logic] $hot [expr {$total + $watts}]]
  }
  return $sums
}
set default_sums [column_sums]

# activity of the workload run, refused below 95% of the pins annotated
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
puts [format "      %s: %d of %d pins (%.1f%%) take their activity from %s" $label $annotated $pins [expr {100 * $share}] $saif]
if {$share < 0.95} {
  fail [format "only %.1f%% of the pins annotated, at least 95%%" [expr {100 * $share}]]
}
set workload_sums [column_sums]

# current at the supply
puts [format "      %s: cells at %.2f V, hot cells toggle at least %d times a %.0f ps cycle" \
  $label $supply_volts $hot_transitions $period]
puts [format "      %-18s %6s %11s %12s %12s %13s" "column um" cells "default mA" "workload mA" "hot default" "hot workload"]
set totals {0.0 0.0}
for {set column -1} {$column < [llength $columns]} {incr column} {
  if {![dict exists $default_sums $column]} continue
  set name [expr {$column < 0 ? "outside columns" : [format "%.2f to %.2f" {*}[lindex $columns $column]]}]
  lassign [dict get $default_sums $column] count default_hot default_watts
  lassign [dict get $workload_sums $column] - workload_hot workload_watts
  set default_ma [expr {1e3 * $default_watts / $supply_volts}]
  set workload_ma [expr {1e3 * $workload_watts / $supply_volts}]
  lset totals 0 [expr {[lindex $totals 0] + $default_ma}]
  lset totals 1 [expr {[lindex $totals 1] + $workload_ma}]
  puts [format "      %-18s %6d %11.3f %12.3f %12d %13d" $name $count $default_ma $workload_ma $default_hot $workload_hot]
}
puts [format "%s: cells %.3f mA at the default activity and %.3f mA at the workload, %d cells outside the columns" \
  $label {*}$totals $outside]
