source [file join [file dirname [info script]] .. flow lib common.tcl]
set root [file dirname $flow::build]
set spef_dir [file normalize $::env(SPEF_DIR)]
set out [file normalize $::env(OUT_DIR)]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : [file join $root handoff upf_slice upf_slice_$corner.$mode.sdc]}]
set name "flat $corner"
set instances {u_bank0 rule_bank u_bank1 rule_bank u_bank2 rule_bank u_bank3 rule_bank u_hdr_pipe hdr_pipe}

set failures 0
proc verdict {ok message} {
  puts [format "%-5s %s" [expr {$ok ? "PASS" : "FAIL"}] [string trimright $message]]
  if {!$ok} {
    incr ::failures
  }
}
proc finish {} {
  puts [expr {$::failures ? "check_clock_leads $::corner: $::failures failed" : "check_clock_leads $::corner: all passed"}]
  exit [expr {$::failures ? 1 : 0}]
}

set wire_file [file join $spef_dir upf_slice_${corner}_partition_clock_wires.txt]
set inputs [list $sdc [file join $spef_dir upf_slice.spef] $wire_file]
foreach level {rule_bank hdr_pipe upf_slice} {
  lappend inputs [file join $root $level final.v]
}
foreach {instance level} $instances {
  lappend inputs [file join $spef_dir $level.spef]
}
set inputs [lsort -unique $inputs]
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

# the flat netlist of all three levels, with the SRAM views that the
# partitions read and every level's freshly extracted wires
foreach library [flow::cell_libraries $corner] {
  read_liberty $library
}
read_liberty $flow::platform/lib/NLDM/fakeram_256x128.lib
read_liberty $flow::platform/lib/NLDM/fakeram7_64x256.lib
foreach level {rule_bank hdr_pipe upf_slice} {
  read_verilog [file join $root $level final.v]
}
link_design upf_slice
read_spef [file join $spef_dir upf_slice.spef]
foreach {instance level} $instances {
  read_spef -path $instance [file join $spef_dir $level.spef]
}

# The slice's hand-off constraints, as flat timing reads them, with the
# slice's clock port driver, as the top's flow measures the lead. Without
# it the top's registers and the partitions' clock pins move apart by the
# slew that the driver gives, and the banks read about 5 ps less far ahead
# than on the top's own final layout. The partitions are no cells here, so
# the top's held budgets have nothing to hold. Without LEF the session has
# no layers, so the wire estimates of flow::read_timing are left out.
file mkdir $out
set ::sdc_file $sdc
unset ::partition_budgets
set ::clock_tree_built 1
flow::read_constraints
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

# midway and late arrivals at each level's own registers, without memories
# and clock gates
foreach group [concat top [dict keys $instances]] {
  set midway($group) {}
  set late($group) {}
}
foreach pin [all_registers -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match fakeram* $cell] || [string match ICG* $cell]} continue
  set group top
  foreach instance [dict keys $instances] {
    if {[string match $instance/* [get_full_name $pin]]} {
      set group $instance
    }
  }
  set early_time [get_property $pin arrival_min_rise]
  set late_time [get_property $pin arrival_max_rise]
  if {![string is double -strict $late_time] || ![string is double -strict $early_time] || abs($late_time) > 1e20 || abs($early_time) > 1e20} {
    lappend midway($group) unreached
    continue
  }
  lappend midway($group) [expr {($early_time + $late_time) / 2}]
  lappend late($group) $late_time
}
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
set counts {}
foreach group [concat top [dict keys $instances]] {
  if {[llength $midway($group)] == 0 || "unreached" in $midway($group)} {
    verdict 0 "$name $group: [llength $midway($group)] registers, [llength [lsearch -all $midway($group) unreached]] without a clock arrival"
    finish
  }
  lappend counts "$group [llength $midway($group)]"
}
puts "      registers: [join $counts {, }]"

# The top's flow aims its windows at the top's late mean register arrival
# less the late arrival at the partition's clock pin and the partition's
# latency file, measured at SS, so that is what is judged here at SS, on
# the flat design and fresh wires. The latency file counts from the
# partition's clock port, with the wire inside, and the port is no cell
# here, so the pin's arrival is that of the top's cell that drives it and
# the wire to the pin, which the top's own check writes. Taken at the first
# cells inside the partition, the banks read up to 10 ps less far ahead,
# and at the driver alone up to 5 ps further. The lead with midway arrivals
# on both sides, as the port budgets count them, is printed beside it and
# is not judged. It reads the partition's registers about 20 ps less far
# ahead, because the top's late derate runs over its whole tree and the
# latency file is taken with an ideal edge at the port.
array set clock_wire [string map {\n " "} [flow::read_text $wire_file]]
set top_mean [mean $midway(top)]
set top_late [mean $late(top)]
lassign $bank_clock_lead bank_low bank_high
set pipe_half [expr {$pipe_clock_step / 2}]
foreach {instance level} $instances {
  lassign [expr {$level eq "rule_bank" ? [list $bank_low $bank_high] : [list [expr {-$pipe_half}] $pipe_half]}] low high
  set latency_file [file join [file dirname $flow::build] $level ${level}_$corner.latency]
  if {![file exists $latency_file]} {
    verdict 0 "$name $instance: no latency file $latency_file"
    continue
  }
  set latency [string trim [flow::read_text $latency_file]]
  set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins $instance/clk]] -filter "direction == output && is_hierarchical == 0"]
  set pin_late [expr {[llength $drivers] == 1 && [info exists clock_wire($instance)] ? [get_property $drivers arrival_max_rise] : ""}]
  if {![string is double -strict $pin_late] || abs($pin_late) > 1e20 || ![string is double -strict $latency]} {
    verdict 0 "$name $instance: [llength $drivers] drivers of its clock pin, no wire in [file tail $wire_file], or no latency in $latency_file"
    continue
  }
  set pin_late [expr {$pin_late + $clock_wire($instance)}]
  set lead [expr {$top_late - $pin_late - $latency}]
  set midway_lead [expr {$top_mean - [mean $midway($instance)]}]
  set text [format "%s %s's registers %.1f ps ahead of the top's: top's late mean %.1f ps, clock pin %.1f ps (%s and %.1f ps of wire), latency %.1f ps; midway %.1f ps ahead" \
    $name $instance $lead $top_late $pin_late [get_full_name $drivers] $clock_wire($instance) $latency $midway_lead]
  if {$corner eq "SS"} {
    verdict [expr {$lead >= $low && $lead <= $high}] "$text, within $low to $high ps"
  } else {
    puts "      $text, not judged at $corner"
  }
}
finish
