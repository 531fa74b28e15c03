source [file join [file dirname [info script]] common.tcl]

flow::read_libraries
read_db [file join $flow::build $::env(SOURCE).odb]

# The view serves both of the top's modes, so it is written from mode shift,
# where scan_en is free, and keeps the arcs and checks of the scan pins. It
# is timed without the port driving cells, because the top would otherwise
# count the driver's delay into every arc twice.
set sdc [open $flow::root/constraints/$design.shift.sdc]
set lines [split [read $sdc] \n]
close $sdc
set abstract_sdc [file join $flow::build abstract_$corner.sdc]
set out [open $abstract_sdc w]
puts $out [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] \n]
close $out

# a layout with its clock tree is timed with the clock propagated and its
# extracted wires, so the view carries the tree's latency
set spef [file join $flow::build $::env(SOURCE).spef]
if {[file exists $spef]} {
  set ::clock_tree_built 1
}
read_sdc $abstract_sdc
source $flow::platform/setRC.tcl
if {[file exists $spef]} {
  set_propagated_clock [all_clocks]
  read_spef $spef
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name ${design}_$corner [file join $flow::build ${design}_$corner.lib]

# the mean clock arrival at the registers, from which the top counts its
# side of each port budget
set latency [open [file join $flow::build ${design}_$corner.latency] w]
puts $latency [format %.1f [mean_clock_arrival clk]]
close $latency
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers [file join $flow::build $design.lef]
}

# the abstract covers the whole top layer, which would hide the reserved M7
# tracks from the DPU. Its M7 obstruction is cut into strips that leave each
# reserved track open, with the spacing to the neighbouring tracks.
if {$corner eq "SS" && [info exists reserved_track_period]} {
  set block [flow::block]
  set layer [[[ord::get_db] getTech] findLayer M7]
  set tracks [[$block findTrackGrid $layer] getGridX]
  set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  set half_slot [expr {$pitch - [$layer getWidth] / 2}]
  set die [$block getDieArea]
  set strips {}
  set x [$die xMin]
  set index 0
  foreach track $tracks {
    if {$index % $reserved_track_period == 0} {
      if {$track - $half_slot > $x} {
        lappend strips [format "     RECT  %.3f %.3f %.3f %.3f ;" [flow::microns $x] [flow::microns [$die yMin]] [flow::microns [expr {$track - $half_slot}]] [flow::microns [$die yMax]]]
      }
      set x [expr {$track + $half_slot}]
    }
    incr index
  }
  lappend strips [format "     RECT  %.3f %.3f %.3f %.3f ;" [flow::microns $x] [flow::microns [$die yMin]] [flow::microns [$die xMax]] [flow::microns [$die yMax]]]

  set lef [flow::read_text [file join $flow::build $design.lef]]
  set obs [string first "\n  OBS\n" $lef]
  set tail [string range $lef $obs end]
  if {$obs < 0 || ![regsub {(\n\s*LAYER M7 ;\n)\s*RECT[^\n]*;\n} $tail "\\1[join $strips \n]\n" tail]} {
    error "abstract: no M7 obstruction to cut in $design.lef"
  }
  set lef "[string range $lef 0 [expr {$obs - 1}]]$tail"
  set out [open [file join $flow::build $design.lef] w]
  puts -nonewline $out $lef
  close $out
  puts "abstract: M7 obstruction cut into [llength $strips] strips around the reserved tracks"
}
