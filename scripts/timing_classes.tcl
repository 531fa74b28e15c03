source [file join [file dirname [info script]] .. flow lib common.tcl]

# every failing setup endpoint of a routed level, with its start, its end and
# the delay parts of its worst path, one line each
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set ::clock_tree_built 1
flow::load_stage $stage "" [file join $flow::build $stage.spef]
set_propagated_clock [all_clocks]

set limit [expr {[info exists ::env(PATHS)] ? $::env(PATHS) : 20000}]
set out [open $::env(OUT) w]
puts $out "slack\tstart\tend\tstart_kind\tend_kind\tcells\tcell_ps\twire_ps"
set paths [find_timing_paths -path_delay max -group_path_count $limit -endpoint_path_count 1 -slack_max 0.0]
puts "paths with negative setup slack: [llength $paths]"
if {[llength $paths] >= $limit} {
  puts "timing_classes: the list stops at $limit endpoints, set PATHS higher"
  exit 1
}

proc pin_kind {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set inst [get_cells -of_objects $pin]
  set cell [get_property $inst ref_name]
  if {[string match fakeram* $cell] || [string match rule_bank* $cell] || [string match hdr_pipe* $cell]} {
    return macro
  }
  return register
}

foreach path $paths {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set slack [get_property $path slack]
  set cell_delay 0.0
  set wire_delay 0.0
  set cells 0
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      set step [expr {$arrival - $previous}]
      if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
        set cell_delay [expr {$cell_delay + $step}]
        incr cells
      } else {
        set wire_delay [expr {$wire_delay + $step}]
      }
    }
    set previous $arrival
  }
  puts $out [format "%.1f\t%s\t%s\t%s\t%s\t%d\t%.1f\t%.1f" $slack [get_full_name $start] [get_full_name $end] \
    [pin_kind $start] [pin_kind $end] $cells $cell_delay $wire_delay]
}
close $out
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
