source [file join [pwd] flow lib common.tcl]
set ::clock_tree_built 1
flow::load_stage final "" $::env(SPEF)
set_propagated_clock [all_clocks]

proc midway_arrivals {} {
  set found {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fakeram* $cell] || [string match ICG* $cell]} continue
    lappend found [list $pin [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]]
  }
  return [lsort -real -index 1 $found]
}

# the leaf buffer of the latest register, down to a BUFx2
set arrivals [midway_arrivals]
set before [expr {[lindex $arrivals end 1] - [lindex $arrivals 0 1]}]
set net [get_nets -of_objects [lindex $arrivals end 0]]
set leaf [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
set master [get_property $leaf ref_name]
replace_cell $leaf BUFx2_ASAP7_75t_L
set arrivals [midway_arrivals]
set after [expr {[lindex $arrivals end 1] - [lindex $arrivals 0 1]}]
puts [format "clocks case: %s sized from %s to BUFx2_ASAP7_75t_L, skew %.1f ps, was %.1f ps" [get_full_name $leaf] $master $after $before]
write_db $::env(CASE_DB)
