set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set build [file normalize [expr {[info exists ::env(BUILD_ROOT)] ? $::env(BUILD_ROOT) : "build"}]]
set out [file normalize [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : "$build/target_checks"}]]
set platform $::env(FLOW_HOME)/platforms/asap7

# setup is judged at the slow corner and hold at the fast one
set side [dict get {SS max FF min} $corner]

# liberty alone, so the design is linked for timing only
source flow/lib/liberty.tcl
foreach vt {R L SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_2*.lib.gz]] 0]
  }
  read_liberty [flow::clock_gate_library $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib $build/liberty]
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib

foreach level {rule_bank hdr_pipe upf_slice} {
  read_verilog $build/$level/final.v
}
link_design upf_slice

# port budgets from the top's settings, where its flow holds them too
namespace eval flow [list variable build [file join $build upf_slice]]
source flow/upf_slice/setup.tcl
set budgets [expr {$mode eq "func" ? $partition_budgets : $partition_shift_budgets}]

# the flow extracts one SPEF per level, so it serves both corners
set partitions {u_hdr_pipe hdr_pipe u_bank0 rule_bank u_bank1 rule_bank u_bank2 rule_bank u_bank3 rule_bank}
read_spef $build/upf_slice/final.spef
foreach {instance level} $partitions {
  read_spef -path $instance $build/$level/final.spef
}

set ::clock_tree_built 1
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/upf_slice.$mode.sdc"}]
read_sdc $sdc
set_propagated_clock [all_clocks]
set period [get_property [get_clocks clk] period]
if {[info exists ::env(EDIT)]} {
  source $::env(EDIT)
}

file mkdir $out
set report $out/flat_${mode}_$corner.rpt
log_begin $report
puts "flat timing, mode $mode, corner $corner, sdc $sdc, clk period $period ps"
set failures 0
proc verdict {ok message} {
  puts [format "%-5s %s" [expr {$ok ? "PASS" : "FAIL"}] $message]
  if {!$ok} {
    incr ::failures
  }
}

# unannotated drivers must have no load
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set loaded {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend loaded $name
  }
}
verdict [expr {[llength $loaded] == 0}] "parasitics: [llength $loaded] loaded drivers unannotated [lrange $loaded 0 4]"

# whole design, with the 5 ps of margin that every level keeps at SS and FF
set slack_margin 5.0
set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
set slack [expr {$side eq "max" ? "setup" : "hold"}]
verdict [expr {$worst >= $slack_margin}] [format "flat %s slack %.1f ps, mode %s, corner %s, at least %.1f ps" $slack $worst $mode $corner $slack_margin]
report_tns -$side -digits 1
report_checks -path_delay $side -digits 1 -format full_clock

# mean clock arrival at a partition's registers, as its constraints count it
proc mean_arrival {instance} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {![string match $instance/* $name]} continue
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fakeram* $cell] || [string match ICG* $cell]} continue
    set total [expr {$total + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
    incr count
  }
  return [expr {$total / $count}]
}

# the first entry that matches, as {pattern top partition}, empty where the
# entry gives the pin no share in this mode
proc budget {level direction port} {
  foreach {pattern figure} [dict get $::budgets $level $direction] {
    if {[string match $pattern $port]} {
      if {[llength $figure] == 0} {
        return ""
      }
      return [list $pattern {*}$figure]
    }
  }
}

# setup shares are judged at SS in func, and in shift, where only the scan
# pins have shares, at both corners
set judge_shares [expr {$side eq "max" || $mode eq "shift"}]

set setup_uncertainty 30

# the later edge for setup and the earlier for hold, empty where no path arrives
proc pin_arrival {pin side} {
  set times {}
  foreach edge {rise fall} {
    set time [get_property $pin arrival_${side}_$edge]
    if {[string is double -strict $time] && abs($time) < 1e20} {
      lappend times $time
    }
  }
  if {[llength $times] == 0} {
    return ""
  }
  return [tcl::mathfunc::$side {*}$times]
}

# clock arrival at each level's registers, without macros and clock gates
# the sign-off command measures one level's registers only, and the top's own
# are those outside every partition
proc arrival_spread {instance} {
  set times {}
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set inside 0
    foreach {part level} $::partitions {
      if {[string match $part/* $name]} {
        set inside 1
      }
    }
    if {$instance eq "top" ? $inside : ![string match $instance/* $name]} continue
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fakeram* $cell] || [string match ICG* $cell]} continue
    lappend times [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]
  }
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
set slice_times {}
foreach instance [concat top [dict keys $partitions]] {
  lassign [arrival_spread $instance] early late
  lappend slice_times $early $late
  puts [format "clock arrival at %s registers: %.1f to %.1f ps, skew %.1f ps" $instance $early $late [expr {$late - $early}]]
}
puts [format "clock arrival at every register of the slice: %.1f to %.1f ps, skew %.1f ps, insertion delay at most %.1f ps" \
  [tcl::mathfunc::min {*}$slice_times] [tcl::mathfunc::max {*}$slice_times] \
  [expr {[tcl::mathfunc::max {*}$slice_times] - [tcl::mathfunc::min {*}$slice_times]}] [tcl::mathfunc::max {*}$slice_times]]

foreach {instance level} $partitions {
  set mean [mean_arrival $instance]
  puts [format "%s: mean clock arrival %.1f ps" $instance $mean]
  set unresolved {}
  foreach direction {input output} {
    set names {}
    foreach pin [get_pins $instance/* -filter "direction == $direction"] {
      if {![string match */clk [get_full_name $pin]]} {
        lappend names [get_full_name $pin]
      }
    }
    set pins [get_pins $names]

    # worst flat path across this side of the boundary
    set label [expr {$direction eq "input" ? "top to $instance" : "$instance to top"}]
    set ends [find_timing_paths -path_delay $side -through $pins -group_path_count 1]
    if {[llength $ends] == 0} {
      verdict 0 "$label: no constrained path"
      continue
    }
    set end [lindex $ends 0]
    set worst_path [format "%.1f" [sta::time_sta_ui [$end slack]]]
    verdict [expr {$worst_path >= $slack_margin}] "$label: worst $slack slack $worst_path ps, to [get_full_name [$end pin]]"
    report_checks -path_delay $side -through $pins -digits 1 -format full_clock

    # each side's share of every pin
    # a hierarchical pin has no timing of its own, so the boundary is taken at
    # the partition's port buffer beside the pin (its input for an input port,
    # its output for an output port).
    array unset least
    set least(top\ side) {1e9 ""}
    set least(partition\ side) {1e9 ""}
    set first_arrival {1e9 ""}
    foreach pin $pins {
      set port [lindex [split [get_full_name $pin] /] end]
      set figure [budget $level [string range $direction 0 end-3] $port]
      set inner [get_nets -quiet $instance/$port]
      set buffer_pins {}
      if {$inner ne ""} {
        set buffer_pins [get_pins -quiet -of_objects $inner -filter "direction == $direction && is_hierarchical == 0"]
      }
      if {[llength $buffer_pins] == 0} {
        # a port that nothing inside reads or drives has no share to judge
        set reach [expr {$direction eq "input" ? [get_fanout -from $pin -endpoints_only] : [get_fanin -to $pin -startpoints_only]}]
        foreach other $reach {
          if {[string match $instance/* [get_full_name $other]] && [get_full_name $other] ne [get_full_name $pin]} {
            lappend unresolved "$port (no cell on its net)"
            break
          }
        }
        continue
      }

      # the boundary is a cell of the port's own: one buffer behind an input,
      # and one buffer, inverter, register or memory in front of an output
      set cells [lsort -unique [lmap buffer_pin $buffer_pins {get_property [get_cells -of_objects $buffer_pin] ref_name}]]
      if {$direction eq "input"} {
        set own [expr {[llength $buffer_pins] == 1 && [regexp {^(BUF|HB)} [lindex $cells 0]]}]
      } else {
        set own [expr {[llength $buffer_pins] == 1 && [regexp {^(BUF|HB|INV|DFF|SDF|fakeram)} [lindex $cells 0]]}]
      }
      if {!$own} {
        lappend unresolved "$port ([llength $buffer_pins] cells: $cells)"
        continue
      }
      if {$side eq "min"} {
        set earliest ""
        foreach buffer_pin $buffer_pins {
          set pin_arrival [pin_arrival $buffer_pin min]
          if {$pin_arrival ne "" && ($earliest eq "" || $pin_arrival < $earliest)} {
            set earliest $pin_arrival
          }
        }
        if {$earliest ne "" && $earliest - $mean < [lindex $first_arrival 0]} {
          set first_arrival [list [expr {$earliest - $mean}] $port]
        }
      }
      if {!$judge_shares || $figure eq ""} continue

      set arrival ""
      set required ""
      foreach buffer_pin $buffer_pins {
        set pin_arrival [pin_arrival $buffer_pin max]
        if {$pin_arrival eq ""} continue
        if {$arrival eq "" || $pin_arrival > $arrival} {
          set arrival $pin_arrival
        }
        set pin_slack [get_property $buffer_pin slack_max]
        if {![string is double -strict $pin_slack] || abs($pin_slack) > 1e20} continue
        set pin_required [expr {$pin_arrival + $pin_slack}]
        if {$required eq "" || $pin_required < $required} {
          set required $pin_required
        }
      }
      if {$arrival eq "" || $required eq ""} continue
      lassign $figure pattern top_share partition_share
      set before [expr {$arrival - $mean}]
      set after [expr {$period - $setup_uncertainty + $mean - $required}]
      if {$direction eq "input"} {
        set used(top) $before
        set used(partition) $after
      } else {
        set used(partition) $before
        set used(top) $after
      }
      set class [expr {$pattern eq "*" ? "" : " of $pattern"}]
      if {[string match scan_* $port]} {
        puts [format "      %s %s: top side %.1f ps of %s, partition side %.1f ps of %s" \
          $instance $port $used(top) $top_share $used(partition) $partition_share]
      }
      foreach owner {top partition} {
        set margin [expr {[set ${owner}_share] - $used($owner)}]
        set kind "$owner side$class"
        if {![info exists least($kind)] || $margin < [lindex $least($kind) 0]} {
          set least($kind) [list $margin [format "%s (%.1f ps used of %s)" $port $used($owner) [set ${owner}_share]]]
        }
        if {$margin < 0} {
          lappend over($instance) "$owner side of $port by [format %.1f [expr {-$margin}]] ps"
        }
      }
    }
    foreach kind [lsort [array names least]] {
      lassign $least($kind) margin where
      if {$where eq ""} continue
      puts [format "      %s budget, %s: least margin %.1f ps at %s" $label $kind $margin $where]
    }
    if {$side eq "min"} {
      lassign $first_arrival margin where
      puts [format "      %s: earliest arrival %.1f ps after the mean clock, at %s" $label $margin $where]
    }
  }
  if {$judge_shares} {
    set misses [expr {[info exists over($instance)] ? $over($instance) : {}}]
    verdict [expr {[llength $misses] == 0}] "$instance port budgets: [llength $misses] shares exceeded [lrange $misses 0 3]"
  }
  verdict [expr {[llength $unresolved] == 0}] "$instance ports resolved to their buffers: [llength $unresolved] not [lrange $unresolved 0 3]"
}

set verdict_line [expr {$failures ? "flat_timing $mode $corner: $failures failed" : "flat_timing $mode $corner: all passed"}]
puts $verdict_line
log_end
exit [expr {$failures ? 1 : 0}]
