source [file join [file dirname [info script]] common.tcl]

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "scan_stitch"}]
if {[info exists ::env(SDC)]} {
  set sdc_file [file normalize $::env(SDC)]
}
flow::read_libraries
read_db [file join $flow::build $stage.odb]
if {[info exists ::env(EDIT)]} {
  source $::env(EDIT)
}
set block [flow::block]
set failures {}
file mkdir $flow::build/reports
set prefix $flow::build/reports/check_${stage}_$mode

# the timer only warns about a name in the constraints that matches nothing,
# so the warnings of the read are caught in a log and count as errors
log_begin $prefix.sdc.log
read_sdc $sdc_file
log_end
source $flow::platform/setRC.tcl
set unmatched [lsearch -all -inline -regexp [split [flow::read_text $prefix.sdc.log] \n] {^\[WARNING STA-}]
foreach line $unmatched {
  puts "error: [file tail $sdc_file]: $line"
}
if {[llength $unmatched]} {
  lappend failures "[llength $unmatched] constraints match nothing"
}

# every endpoint constrained, every register clocked
log_begin $prefix.setup.log
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops
log_end
set gaps [lsearch -all -inline -regexp [split [flow::read_text $prefix.setup.log] \n] {^Warning:}]
foreach line $gaps {
  puts "error: $line"
}
if {[llength $gaps]} {
  lappend failures "check_setup: [join $gaps {, }]"
}

# macros fixed, inside the core, apart, on the grid and with pins on tracks
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[flow::is_macro $inst]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name is not inside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name at ([flow::microns $x], [flow::microns $y]) is off the manufacturing grid"
  }
  foreach other $macros {
    set obox [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  set off_track 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
    set pin [$iterm getBBox]
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set tracks [$block findTrackGrid $layer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set offsets [$tracks getGridY]
      set middle [expr {([$pin yMin] + [$pin yMax]) / 2}]
    } else {
      set offsets [$tracks getGridX]
      set middle [expr {([$pin xMin] + [$pin xMax]) / 2}]
    }
    if {[lsearch -sorted -integer -exact $offsets $middle] < 0} {
      incr off_track
    }
  }
  if {$off_track} {
    lappend failures "macro $name has $off_track signal pins off their routing tracks"
  }
}

# a stage before legalization is legalized here first, so that the placement
# check sees the macros and rows as detailed placement will
if {$stage ne "placed"} {
  detailed_placement
}
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}

# both supplies reach every cell and pass the grid check
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name} message]} {
    lappend failures "check_power_grid $net_name: $message"
  }
}
set open_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open_supplies]} {
  lappend failures "[llength $open_supplies] cell supply pins not on their net, such as [lrange $open_supplies 0 2]"
}

foreach failure $failures {
  puts "FAIL  $failure"
}
puts "flow check $design $stage $mode: [expr {[llength $failures] ? "[llength $failures] failed" : "passed"}]"
exit [expr {[llength $failures] ? 1 : 0}]
