set scan_block [ord::get_db_block]
set scan_db [ord::get_db]

# a net tied off, also through buffers
proc scan_constant_net {net} {
  if {$net eq "NULL"} {
    return 1
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} {
      return 0
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match TIE* [$master getName]]} {
      return 1
    }
    if {[string match BUF* [$master getName]]} {
      return [scan_constant_net [[[$iterm getInst] findITerm A] getNet]]
    }
    return 0
  }
  return 1
}

# removes a net that nothing reads, with the tie cells and buffers behind it
proc scan_remove_dead {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    scan_remove_dead $input
  }
}

proc scan_center_of_box {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_center {inst} {
  return [scan_center_of_box [$inst getBBox]]
}

proc scan_distance {point box} {
  lassign $point x y
  return [expr {abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2)}]
}

# a level owns the chains whose scan_out bits are still tied off. The others
# pass through a partition and were wired in the rtl.
set scan_chains {}
foreach port [$scan_block getBTerms] {
  if {[regexp {^scan_out\[(\d+)\]$} [$port getName] -> index] && [scan_constant_net [$port getNet]]} {
    set input [$scan_block findBTerm "scan_in\[$index\]"]
    set box [$input getBBox]
    lappend scan_chains [list $index [$box xMin] $input $port]
  }
}
set scan_chains [lsort -integer -index 1 [lsort -integer -index 0 $scan_chains]]
if {![llength $scan_chains]} {
  error "scan stitch: no scan_out bit is tied off, so the level owns no chain"
}

set scan_flops {}
foreach inst [$scan_block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_flops [list $inst {*}[scan_center $inst]]
  }
}
if {![llength $scan_flops]} {
  error "scan stitch: no scan flops, so the swap has not run"
}

# each chain takes an upright stripe of equal count and walks it in bands of
# alternate direction. A band of sqrt(3 / density) keeps the links shortest.
set scan_flops [lsort -integer -index 1 $scan_flops]
set chain_count [llength $scan_chains]
set flop_count [llength $scan_flops]
set first 0
set lengths {}
foreach chain $scan_chains {
  lassign $chain index - input output
  set chain_number [llength $lengths]
  set last [expr {($flop_count * ($chain_number + 1)) / $chain_count - 1}]
  set stripe [lrange $scan_flops $first $last]
  set first [expr {$last + 1}]

  set width [expr {max([lindex $stripe end 1] - [lindex $stripe 0 1], 1)}]
  set heights [lsort -integer [lmap flop $stripe { lindex $flop 2 }]]
  set height [expr {max([lindex $heights end] - [lindex $heights 0], 1)}]
  set band [expr {max(int(sqrt(3.0 * $width * $height / [llength $stripe])), 1)}]
  set walk {}
  foreach flop $stripe {
    lassign $flop inst x y
    set row [expr {$y / $band}]
    lappend walk [list $inst $row [expr {$row % 2 ? -$x : $x}]]
  }
  set order [lmap flop [lsort -integer -index 1 [lsort -integer -index 2 $walk]] { lindex $flop 0 }]

  # start next to scan_in
  set input_box [$input getBBox]
  if {[scan_distance [scan_center [lindex $order end]] $input_box] < [scan_distance [scan_center [lindex $order 0]] $input_box]} {
    set order [lreverse $order]
  }

  # scan_in to the first flop, then QN to SI
  set input_net [$input getNet]
  if {$input_net eq "NULL"} {
    set input_net [odb::dbNet_create $scan_block [$input getName]]
    $input connect $input_net
  }
  set previous $input_net
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $scan_block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
  }

  # SDFH has only QN, so each flop inverts the shifted bit, and the second,
  # fourth and every other flop from scan_in hold it inverted. An inverter ends
  # a chain of odd length, so scan_out always repeats scan_in.
  set tail_master [expr {[llength $order] % 2 ? "INVx4_ASAP7_75t_R" : "BUFx4_ASAP7_75t_R"}]
  set tail [odb::dbInst_create $scan_block [$scan_db findMaster $tail_master] "scan_end_$index"]
  [$tail findITerm A] connect $previous

  # the tail cell stands at the scan_out pin, so that the port is driven
  # from the edge. At the last flop it left a long wire inside the
  # partition, and the pin's slew broke the limit at the top.
  set core [$scan_block getCoreArea]
  set master [$tail getMaster]
  lassign [scan_center_of_box [$output getBBox]] x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $tail setLocation $x $y
  $tail setPlacementStatus PLACED

  set old_net [$output getNet]
  if {$old_net ne "NULL"} {
    $output disconnect
    $old_net rename "[$old_net getName]_tied"
  }
  set output_net [odb::dbNet_create $scan_block [$output getName]]
  $output connect $output_net
  [$tail findITerm Y] connect $output_net
  scan_remove_dead $old_net

  lappend lengths "$index:[llength $order]"
}
puts "scan stitch: $flop_count flops in [llength $lengths] chains, index:length $lengths"
