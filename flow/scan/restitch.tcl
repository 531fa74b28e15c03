# chains are stitched by location before the tree exists, so neighbours in a
# chain often hang on different leaf buffers and shift hold needs padding.
# Once the tree stands, each chain is ordered again leaf by leaf. Its flops,
# its ports, its tail cell and so its length and parity stay as they were.

# scan inputs and tail cells behind a net, through buffers, as {pin inversions}
proc scan_restitch_loads {net {inversions 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI" || [string match scan_end_* [$inst getName]]} {
      lappend found [list $iterm $inversions]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set output [scan_restitch_output $inst]
      if {$output ne "NULL"} {
        lappend found {*}[scan_restitch_loads $output [expr {$inversions + [string match INV* $master]}]]
      }
    }
  }
  return $found
}

proc scan_restitch_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc scan_restitch_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_restitch_leaf {inst} {
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  return [expr {$driver eq "NULL" ? "" : [[$driver getInst] getName]}]
}

# a buffer left driving nothing goes, with the buffers behind it
proc scan_restitch_remove_dead {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^(BUF|HB|INV)} [[[$driver getInst] getMaster] getName]]} {
    return
  }
  set inst [$driver getInst]
  set input ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set input [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  if {$input ne ""} {
    scan_restitch_remove_dead $input
  }
}

# flops of a chain from scan_in to its tail, or an empty list for a chain
# that the level does not own
proc scan_restitch_trace {input index} {
  set net [$input getNet]
  set order {}
  while {$net ne "NULL"} {
    set loads [scan_restitch_loads $net]
    if {[llength $loads] != 1} {
      return {}
    }
    lassign [lindex $loads 0] iterm inversions
    if {$inversions % 2} {
      error "scan restitch: an odd number of inverters before [[$iterm getInst] getName]"
    }
    set inst [$iterm getInst]
    if {[$inst getName] eq "scan_end_$index"} {
      return [list $order $inst]
    }
    if {[string match scan_end_* [$inst getName]]} {
      return {}
    }
    lappend order $inst
    set net [[$inst findITerm QN] getNet]
  }
  return {}
}

proc scan_restitch_hops {order} {
  set same 0
  set length 0
  lassign [scan_restitch_center [lindex $order 0]] x0 y0
  set previous [scan_restitch_leaf [lindex $order 0]]
  foreach inst [lrange $order 1 end] {
    set leaf [scan_restitch_leaf $inst]
    incr same [expr {$leaf eq $previous}]
    set previous $leaf
    lassign [scan_restitch_center $inst] x y
    incr length [expr {abs($x - $x0) + abs($y - $y0)}]
    set x0 $x
    set y0 $y
  }
  return [list $same [format %.0f [flow::microns $length]]]
}

# a chain's order with every spare flop moved in from either end, next to
# the nearest function flop, and the count of those moved
proc scan_restitch_spare_ends {order} {
  set names [lmap inst $order {$inst getName}]
  set first [lsearch -not -glob $names spare_*]
  set last [lindex [lsearch -all -not -glob $names spare_*] end]
  if {$first < 0} {
    error "scan restitch: a chain of spare flops only"
  }
  if {$first == $last} {
    error "scan restitch: a chain of one function flop and [expr {[llength $order] - 1}] spare flops"
  }
  set head [lrange $order 0 [expr {$first - 1}]]
  set tail [lrange $order [expr {$last + 1}] end]
  set middle [lrange $order $first $last]
  set middle [concat [lrange $middle 0 0] $head [lrange $middle 1 end-1] $tail [lrange $middle end end]]
  return [list $middle [expr {[llength $head] + [llength $tail]}]]
}

proc scan_restitch {} {
  set block [ord::get_db_block]
  set chains 0
  foreach input [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$input getName] -> index]} continue
    set traced [scan_restitch_trace $input $index]
    if {![llength $traced]} {
      continue
    }
    lassign $traced order tail
    if {![llength $order]} continue
    incr chains

    # leaves in the order the chain now passes them
    set groups [dict create]
    set sums [dict create]
    set position 0
    foreach inst $order {
      set leaf [scan_restitch_leaf $inst]
      dict lappend groups $leaf $inst
      dict incr sums $leaf $position
      incr position
    }
    set ranked {}
    dict for {leaf members} $groups {
      lappend ranked [list $leaf [expr {double([dict get $sums $leaf]) / [llength $members]}]]
    }
    set ranked [lsort -real -index 1 $ranked]

    # each leaf's flops are walked nearest first, starting from the end of
    # the walk before, so that the chain enters and leaves a leaf once
    set head [[[lindex $order 0] findITerm SI] getNet]
    set point [scan_restitch_center [lindex $order 0]]
    set new_order {}
    foreach group $ranked {
      set left [dict get $groups [lindex $group 0]]
      while {[llength $left]} {
        lassign $point x0 y0
        set best 0
        set best_distance ""
        set i 0
        foreach inst $left {
          lassign [scan_restitch_center $inst] x y
          set distance [expr {abs($x - $x0) + abs($y - $y0)}]
          if {$best_distance eq "" || $distance < $best_distance} {
            set best $i
            set best_distance $distance
          }
          incr i
        }
        set inst [lindex $left $best]
        set left [lreplace $left $best $best]
        lappend new_order $inst
        set point [scan_restitch_center $inst]
      }
    }

    # A spare flop never starts or ends a chain. There it would be a port
    # register, which sign-off holds to the port's clock window, and alone in
    # a corner the tree clocks it up to 48 ps before the level's mean.
    set spare_ends [scan_restitch_spare_ends $new_order]
    set new_order [lindex $spare_ends 0]

    # scan_in to the first flop, QN to SI, and the last QN to the tail
    set before [scan_restitch_hops $order]
    set old_nets {}
    foreach inst $order {
      set si [$inst findITerm SI]
      lappend old_nets [[$si getNet] getName]
      $si disconnect
    }
    set tail_input [$tail findITerm A]
    lappend old_nets [[$tail_input getNet] getName]
    $tail_input disconnect
    set previous $head
    foreach inst $new_order {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    $tail_input connect $previous
    foreach name [lsort -unique $old_nets] {
      scan_restitch_remove_dead [$block findNet $name]
    }

    set after [scan_restitch_hops $new_order]
    puts "scan restitch: chain $index, [llength $order] flops on [dict size $groups] leaves,\
      same-leaf hops [lindex $before 0] -> [lindex $after 0], hop wire [lindex $before 1] -> [lindex $after 1] um,\
      [lindex $spare_ends 1] spare flops moved in from the ends"
  }
  puts "scan restitch: $chains chains ordered by clock leaf"
}
