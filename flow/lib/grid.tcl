proc flow::connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  set_voltage_domain -name CORE -power VDD -ground VSS
}

proc flow::partition_grid {} {
  flow::connect_supplies

  # rails and straps as the platform's grid, with the straps exported as M6
  # pins. With column_strap_pitch set, the M5 pairs stand over every run of
  # macros and every column of rows instead of on one pitch across the core,
  # which put pairs in the macros' halos, where no rail or macro pin runs.
  define_pdn_grid -name core -voltage_domains CORE -pins M6
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  if {[info exists ::column_strap_pitch]} {
    flow::strap_pairs M5 0.12 0.072 [flow::macro_runs] 5.4 0.2
    # a pitch a column, west to east, where a list is given
    set columns [flow::row_columns]
    set pitches $::column_strap_pitch
    if {[llength $pitches] == 1} {
      set pitches [lrepeat [llength $columns] $pitches]
    } elseif {[llength $pitches] != [llength $columns]} {
      error "grid: [llength $pitches] column strap pitches for [llength $columns] columns of rows"
    }
    foreach column $columns pitch $pitches {
      flow::strap_pairs M5 0.12 0.072 [list $column] $pitch 0.12
    }
  } else {
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
  }
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  # sram supply pins are M4 rails under the M5 straps
  set halo {2.0 2.0}
  if {[info exists ::sram_grid_halo]} {
    set halo $::sram_grid_halo
  }
  define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram.*} -halo $halo
  add_pdn_connect -grid sram -layers {M4 M5}

  pdngen
}

# x ranges of the columns of rows, and of the macros with abutting ones joined
proc flow::row_columns {} {
  set spans {}
  foreach row [[flow::block] getRows] {
    set box [$row getBBox]
    lappend spans [list [flow::microns [$box xMin]] [flow::microns [$box xMax]]]
  }
  return [flow::join_spans $spans]
}

proc flow::macro_runs {} {
  set spans {}
  foreach inst [[flow::block] getInsts] {
    if {[flow::is_macro $inst]} {
      set box [$inst getBBox]
      lappend spans [list [flow::microns [$box xMin]] [flow::microns [$box xMax]]]
    }
  }
  return [flow::join_spans $spans]
}

proc flow::join_spans {spans} {
  set joined {}
  foreach span [lsort -real -index 0 $spans] {
    lassign $span x0 x1
    if {[llength $joined] && $x0 <= [lindex $joined end 1] + 1e-6} {
      lset joined end 1 [expr {max([lindex $joined end 1], $x1)}]
    } else {
      lappend joined $span
    }
  }
  return $joined
}

# vertical pairs over each span, one at each end and the rest spread evenly
# at most a pitch apart, each on a track. The inset keeps a pair on the rails
# of a column or on the M4 pins of a macro, which stop 48 nm short of its
# edge: a strap at the edge of a macro gets no via.
proc flow::strap_pairs {layer_name width spacing spans pitch inset} {
  set core_x [flow::microns [[[flow::block] getCoreArea] xMin]]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set tracks [[[flow::block] findTrackGrid $layer] getGridX]
  set track0 [flow::microns [lindex $tracks 0]]
  set track [expr {[flow::microns [lindex $tracks 1]] - $track0}]
  set pair [expr {2 * $width + $spacing}]
  foreach span $spans {
    lassign $span x0 x1
    set first [expr {$x0 + $inset}]
    set last [expr {$x1 - $inset - $pair}]
    set gaps [expr {max(1, int(ceil(($last - $first) / $pitch - 1e-9)))}]
    for {set i 0} {$i <= $gaps} {incr i} {
      set x [expr {$first + $i * ($last - $first) / $gaps + $width / 2}]
      set x [expr {$track0 + round(($x - $track0) / $track) * $track}]
      add_pdn_stripe -grid core -layer $layer_name -width $width -spacing $spacing -pitch $pitch \
        -offset [format %.3f [expr {$x - $core_x}]] -number_of_straps 1
    }
    puts [format "%s: %d strap pairs over x = %.3f to %.3f um" $layer_name [expr {$gaps + 1}] $x0 $x1]
  }
}

proc flow::top_grid {} {
  flow::connect_supplies

  define_pdn_grid -name core -voltage_domains CORE -pins M7
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

  # M7 straps on tracks 1 mod 3 (the reserved ones are 0 mod 3), with VSS
  # half a pitch after VDD, so both rails keep clear of the reserved tracks.
  # The offset counts from the core edge to the strap's centre.
  set block [flow::block]
  set layer [[[ord::get_db] getTech] findLayer M7]
  set tracks [[$block findTrackGrid $layer] getGridX]
  set margin [[$block getCoreArea] xMin]
  set first 1
  while {[lindex $tracks $first] < $margin + [$layer getWidth]} {
    incr first $::reserved_track_period
  }
  set track [flow::microns [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]
  add_pdn_stripe -grid core -layer M7 -width [flow::microns [$layer getWidth]] \
    -spacing [expr {$::strap_tracks / 2 * $track - [flow::microns [$layer getWidth]]}] \
    -pitch [expr {$::strap_tracks * $track}] \
    -offset [flow::microns [expr {[lindex $tracks $first] - $margin}]] \
    -starts_with POWER

  # V6 needs 45 nm between cuts, more than pdngen's default array gives
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

  # partitions bring their supply out as M6 pins
  define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $::partitions -halo {2.0 2.0}
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

  pdngen

  # the reserved tracks and the level's own obstructions are put in only once
  # the grid stands, because pdngen cuts its straps at an obstruction and
  # leaves the partitions unconnected with blockages beside its straps
  flow::reserve_tracks M7 $::reserved_track_period
  flow::routing_obstructions
}
