namespace eval eco {
  variable touched {}
  variable used {}
  variable joined {}
  variable moved {}
  variable pin_order {
    NAND2 {A B} NOR2 {A B} INV {A} BUF {A}
    AOI21 {A1 A2 B} OAI21 {A1 A2 B} AOI22 {A1 A2 B1 B2} OAI22 {A1 A2 B1 B2}
  }
}

# structure queries, each failing when the layout is not as the plan found it
proc eco::inst {name} {
  set inst [[flow::block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc eco::net {name} {
  set net [[flow::block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc eco::function {inst} {
  return [regsub {x[0-9p]+(f)?_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] ""]
}

proc eco::pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc eco::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "eco: net [$net getName] has no driving cell"
}

proc eco::expect {inst functions} {
  if {[eco::function $inst] ni $functions} {
    error "eco: [$inst getName] is [[$inst getMaster] getName], the plan expects [join $functions { or }]"
  }
  return $inst
}

proc eco::loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
  return $loads
}

proc eco::centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# spare clusters: the free gates of each, where its gates lie, and the
# nearest cluster to the logic that a patch joins with the gates it needs
proc eco::clusters {} {
  set clusters [dict create]
  foreach inst [[flow::block] getInsts] {
    if {![regexp {^spare_(.+)_(nand2|nor2|inv|buf|aoi21|oai21|aoi22|oai22)_[0-9]+$} [$inst getName] -> cluster kind]} {
      continue
    }
    dict lappend clusters $cluster [list $inst [string toupper $kind]]
  }
  return $clusters
}

proc eco::is_free {inst} {
  return [expr {[[$inst findITerm Y] getNet] eq "NULL"}]
}

# the worst Manhattan distance from a row point near the cluster to a free
# spare of each kind it gives up, with those gates taken, sampled each micron
# along the rows' middle lines as the target check does
proc eco::reach_without {cluster needs} {
  set block [flow::block]
  set step [$block getDbUnitsPerMicron]
  set limit [expr {round($::spare_reach * $step)}]
  set gates [dict get [eco::clusters] $cluster]
  set worst 0
  dict for {kind count} $needs {
    set taken {}
    set free {}
    foreach gate $gates {
      lassign $gate inst gate_kind
      if {$gate_kind eq $kind && [eco::is_free $inst] && [llength $taken] < $count} {
        lappend taken [eco::centre $inst]
      }
    }
    dict for {other other_gates} [eco::clusters] {
      foreach gate $other_gates {
        lassign $gate inst gate_kind
        if {$gate_kind ne $kind || ![eco::is_free $inst]} continue
        set centre [eco::centre $inst]
        if {$centre ni $taken} {
          lappend free $centre
        }
      }
    }
    foreach place $taken {
      lassign $place tx ty
      foreach row [$block getRows] {
        set box [$row getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {abs($y - $ty) > $limit} continue
        set nearby [lmap spare $free {
          if {abs([lindex $spare 1] - $y) > 2 * $limit} continue
          list [lindex $spare 0] [expr {abs([lindex $spare 1] - $y)}]
        }]
        set x1 [expr {max([$box xMin], $tx - $limit + abs($y - $ty))}]
        set x2 [expr {min([$box xMax], $tx + $limit - abs($y - $ty))}]
        for {set x $x1} {$x <= $x2} {incr x $step} {
          set nearest inf
          foreach spare $nearby {
            set distance [expr {abs([lindex $spare 0] - $x) + [lindex $spare 1]}]
            if {$distance < $nearest} {
              set nearest $distance
            }
          }
          set worst [expr {max($worst, $nearest)}]
        }
      }
    }
  }
  return [expr {$worst == inf ? inf : [flow::microns $worst]}]
}

# of the clusters with the gates free, the nearest whose loss keeps every
# row point within the spares' reach of a free gate of each kind taken
proc eco::nearest_cluster {instances needs} {
  variable joined
  set x 0
  set y 0
  foreach inst $instances {
    lassign [eco::centre $inst] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  set x [expr {$x / [llength $instances]}]
  set y [expr {$y / [llength $instances]}]
  set candidates {}
  dict for {cluster gates} [eco::clusters] {
    set free [dict create]
    set sx 0
    set sy 0
    foreach gate $gates {
      lassign $gate inst kind
      lassign [eco::centre $inst] cx cy
      set sx [expr {$sx + $cx}]
      set sy [expr {$sy + $cy}]
      if {[eco::is_free $inst]} {
        dict incr free $kind
      }
    }
    set enough 1
    dict for {kind count} $needs {
      if {![dict exists $free $kind] || [dict get $free $kind] < $count} {
        set enough 0
      }
    }
    if {$enough} {
      lappend candidates [list $cluster [expr {abs($sx / [llength $gates] - $x) + abs($sy / [llength $gates] - $y)}]]
    }
  }
  set best ""
  foreach candidate [lsort -real -index 1 $candidates] {
    lassign $candidate cluster best_distance
    set reach [eco::reach_without $cluster $needs]
    if {$reach <= $::spare_reach} {
      set best $cluster
      break
    }
    puts [format "eco: cluster %s, %.1f um away, would leave a row %.1f um from a free spare" $cluster [flow::microns $best_distance] $reach]
  }
  if {$best eq ""} {
    error "eco: no spare cluster has $needs free and keeps the reach"
  }
  dict set joined $best [list [format %.1f [flow::microns $best_distance]] [lmap inst $instances { $inst getName }]]
  puts [format "eco: cluster %s, %.1f um from the centre of %s" $best [flow::microns $best_distance] \
    [join [lmap inst $instances { $inst getName }] ", "]]
  return $best
}

proc eco::touch {net} {
  variable touched
  if {[$net getName] ni $touched} {
    lappend touched [$net getName]
  }
}

# a spare of the cluster takes its inputs off the tie and drives a new net
proc eco::gate {cluster kind inputs output} {
  variable pin_order
  variable used
  set spare ""
  foreach gate [dict get [eco::clusters] $cluster] {
    lassign $gate inst gate_kind
    if {$gate_kind eq $kind && [eco::is_free $inst]} {
      set spare $inst
      break
    }
  }
  if {$spare eq ""} {
    error "eco: cluster $cluster has no free $kind"
  }

  # spares and their ties are dont_touch, so that no repair takes them,
  # and stay so once connected
  $spare setDoNotTouch 0
  foreach pin [dict get $pin_order $kind] net $inputs {
    set iterm [$spare findITerm $pin]
    set tie [$iterm getNet]
    eco::touch $tie
    $tie setDoNotTouch 0
    $iterm disconnect
    $tie setDoNotTouch 1
    $iterm connect $net
    eco::touch $net
  }
  set net [odb::dbNet_create [flow::block] $output]
  [$spare findITerm Y] connect $net
  $spare setDoNotTouch 1
  eco::touch $net
  lappend used [list [$spare getName] [[$spare getMaster] getName] $output]
  return $net
}

# a pin of the design moves to another net
# the slack at a pin that will move, taken before any change
proc eco::note {inst pin} {
  variable noted
  set timing_pin [get_pins [$inst getName]/$pin]
  set noted([$inst getName]/$pin) [list [get_property $timing_pin slack_max] [get_property $timing_pin slack_min]]
}

proc eco::move {inst pin net} {
  variable moved
  variable noted
  set name [$inst getName]/$pin
  if {![info exists noted($name)]} {
    error "eco: $name moves without its timing noted before the change"
  }
  lappend moved [concat [list $name] $noted($name)]
  set iterm [$inst findITerm $pin]
  eco::touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  eco::touch $net
  puts "eco: [$inst getName]/$pin now on [$net getName]"
}

proc eco::report {path} {
  variable used
  variable joined
  variable touched
  set channel [open $path w]
  puts $channel "# spares that the ECO used, with their place in um"
  foreach entry $used {
    lassign $entry name master output
    set box [[eco::inst $name] getBBox]
    puts $channel [format "used  %-28s %-22s %9.3f %9.3f  drives %s" $name $master \
      [flow::microns [$box xMin]] [flow::microns [$box yMin]] $output]
  }
  dict for {cluster entry} $joined {
    lassign $entry distance instances
    puts $channel "cluster  $cluster  $distance um from the centre of [join $instances { }]"
  }
  puts $channel "# nets whose pins the ECO changed"
  foreach name [lsort $touched] {
    puts $channel "net  $name"
  }
  close $channel
}

# setup and hold at every moved pin, before the change and on the new wires
proc eco::report_pins {path setup_before hold_before setup_after hold_after} {
  variable moved
  set channel [open $path w]
  puts $channel [format "%-36s %10s %10s %10s %10s" pin "setup was" "setup now" "hold was" "hold now"]
  set missed 0
  foreach entry $moved {
    lassign $entry name setup hold
    set pin [get_pins $name]
    set setup_now [get_property $pin slack_max]
    set hold_now [get_property $pin slack_min]
    puts $channel [format "%-36s %10.1f %10.1f %10.1f %10.1f" $name $setup $setup_now $hold $hold_now]
    if {$setup_now < 0 || $hold_now < 0} {
      incr missed
    }
  }
  puts $channel [format "%-36s %10.1f %10.1f %10.1f %10.1f" "worst of the level" $setup_before $setup_after $hold_before $hold_after]
  close $channel
  puts [flow::read_text $path]
  if {$missed || $setup_after < 0 || $hold_after < 0} {
    write_db [file rootname $path].odb
    error "eco: $missed moved pins miss timing, worst setup [format %.1f $setup_after] ps, hold [format %.1f $hold_after] ps"
  }
}
