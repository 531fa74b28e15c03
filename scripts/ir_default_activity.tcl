# power at TT, as sign-off takes it
set ::env(CORNER) TT
set supply_volts 0.70

source [file join [file dirname [info script]] .. flow lib common.tcl]
source [file join [file dirname [info script]] .. flow lib grid.tcl]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set spef_file [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : [file join $flow::build $stage.spef]}]
set out_dir [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : [file join $flow::build ir_default]}]
set failures 0
proc check {ok message} {
  puts [format "%-5s %s %s" [expr {$ok ? "PASS" : "FAIL"}] $::design $message]
  if {!$ok} {
    incr ::failures
  }
}
proc finish {} {
  puts "      not modelled: activity from a simulation (every input toggles 0.1 a cycle and STA propagates it),"
  puts "      glitches, the SRAM's own current map (its Liberty power plus the limits' figure, at its supply pins),"
  puts "      the top's grid above the M6 pins (taken as ideal supplies), dynamic drop and decap, SS and FF."
  puts "      This is an estimate beside the sign-off command's ir check, which runs on the testbench's activity."
  puts [expr {$::failures ? "ir_default_activity $::design: $::failures failed" : "ir_default_activity $::design: all passed"}]
  exit [expr {$::failures ? 1 : 0}]
}

# share of the drop and the memories' extra power, from the sign-off limits
set limits_file [file join $flow::root $::env(LIMITS)]
set limits [flow::read_text $limits_file]
if {![regexp -line {^ir_drop_pct\s*=\s*([0-9.]+)} $limits -> limit_pct]} {
  check 0 "limits: no ir_drop_pct in $limits_file"
  finish
}
set macro_mw [dict create]
foreach {-> master mw} [regexp -all -inline -line {^macro_mw\.(\S+)\s*=\s*([0-9.]+)} $limits] {
  dict set macro_mw $master $mw
}

flow::load_stage $stage
if {![file exists $spef_file]} {
  check 0 "parasitics: no SPEF at $spef_file"
  finish
}
read_spef $spef_file
if {[info exists ::env(EDIT)]} {
  source $::env(EDIT)
}

# cell power at the default activity, and each memory at its Liberty power
# plus the limits' figure
set cell_watts 0.0
set macros {}
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  set watts [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
  if {[[[ord::get_db] findMaster $master] isBlock]} {
    if {![dict exists $macro_mw $master]} {
      check 0 "limits: no macro_mw.$master in $limits_file"
      finish
    }
    set total [expr {$watts + [dict get $macro_mw $master] * 1e-3}]
    set_pdnsim_inst_power -inst [get_full_name $inst] -power $total
    lappend macros [list [get_full_name $inst] $watts $total]
  } else {
    set cell_watts [expr {$cell_watts + $watts}]
  }
}
puts [format "      %s %s layout at TT %.2f V: cells %.2f mW at the default activity, %d memories" \
  $design $stage $supply_volts [expr {1e3 * $cell_watts}] [llength $macros]]
foreach macro $macros {
  lassign $macro name liberty total
  puts [format "      %-14s %.2f mW from Liberty, %.2f mW in all" $name [expr {1e3 * $liberty}] [expr {1e3 * $total}]]
}

# places of the drop: the columns of rows and the runs of abutting macros
set places {}
foreach inst [[flow::block] getInsts] {
  if {[flow::is_macro $inst]} {
    set box [$inst getBBox]
    lappend places [list [flow::microns [$box xMin]] [flow::microns [$box xMax]] [$inst getName]]
  }
}
set columns [lmap span [flow::row_columns] {
  lassign $span x0 x1
  list $x0 $x1 [format "column %.2f to %.2f um" $x0 $x1]
}]
set places [lsort -real -index 0 [concat $places $columns]]
proc place_of {x} {
  foreach place $::places {
    lassign $place x0 x1 name
    if {$x >= $x0 - 1e-6 && $x <= $x1 + 1e-6} {
      return $name
    }
  }
  return "halo or strip"
}

# static drop of each rail, fed at the level's own M6 pins
file mkdir $out_dir
set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach {net ideal} [list VDD $supply_volts VSS 0.0] {
  set voltage_file [file join $out_dir $net.voltage.csv]
  set error_file [file join $out_dir $net.unconnected.txt]
  file delete $voltage_file $error_file
  if {[catch {analyze_power_grid -net $net -voltage_file $voltage_file -error_file $error_file} message]} {
    set faults [expr {[file exists $error_file] ? [flow::read_text $error_file] : ""}]
    if {[regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\) on Layer (\S+)} $faults -> x0 y0 x1 y1 layer]} {
      check 0 [format "%s grid: %d unconnected shapes, the first on %s at (%.2f, %.2f) um in %s" $net \
        [regexp -all {violation type: Unconnected} $faults] $layer $x0 $y0 [place_of [expr {($x0 + $x1) / 2}]]]
    } else {
      check 0 "$net grid: $message"
    }
    continue
  }
  set worst 0.0
  set worst_point {}
  set by_place [dict create]
  set pins 0
  set channel [open $voltage_file]
  gets $channel
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] inst terminal layer x y volts
    if {![string is double -strict $volts]} {
      check 0 "$net voltages: unparsed line {$line}"
      continue
    }
    incr pins
    set drop [expr {abs($ideal - $volts)}]
    set place [place_of $x]
    if {![dict exists $by_place $place] || $drop > [dict get $by_place $place]} {
      dict set by_place $place $drop
    }
    if {$drop > $worst} {
      set worst $drop
      set worst_point [list $x $y $inst $place]
    }
  }
  close $channel
  if {$pins == 0} {
    check 0 "$net grid: no pin voltages in $voltage_file"
    continue
  }
  foreach place [lsort -real -index 0 $places] {
    set name [lindex $place 2]
    if {[dict exists $by_place $name]} {
      puts [format "      %s worst drop %.2f mV in %s" $net [expr {1e3 * [dict get $by_place $name]}] $name]
    }
  }
  set pct [expr {100 * $worst / $supply_volts}]
  lassign $worst_point x y inst place
  check [expr {$pct <= $limit_pct}] [format "%s static drop %.2f%% (%.2f mV) at (%.2f, %.2f) um in %s, at %s, share %.1f%%" \
    $net $pct [expr {1e3 * $worst}] $x $y $place $inst $limit_pct]
}
finish
