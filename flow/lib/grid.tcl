proc flow::connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  set_voltage_domain -name CORE -power VDD -ground VSS
}

proc flow::partition_grid {} {
  flow::connect_supplies

  # rails and straps as the platform's grid, with the straps exported as M6 pins
  define_pdn_grid -name core -voltage_domains CORE -pins M6
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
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

  # the reserved tracks are blocked only once the grid stands, because pdngen
  # leaves the partitions unconnected with blockages beside its straps
  flow::reserve_tracks M7 $::reserved_track_period
}
