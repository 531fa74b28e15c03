set scan_block [ord::get_db_block]
set scan_db [ord::get_db]

# scan enable
set scan_enable_port [$scan_block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
  error "scan swap: the design has no scan_en port"
}
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $scan_block scan_en]
  $scan_enable_port connect $scan_enable
}

set scan_swapped 0
set scan_left {}
foreach inst [$scan_block getInsts] {
  set master [$inst getMaster]
  # memories and clock gates stay as they are
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }

  # the reset synchronizer stays out of the chains, since a chain that ends on
  # its first stage fails the crossing check
  if {[string match u_reset_sync* [$inst getName]]} {
    continue
  }

  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} [$master getName] -> drive vt]} {
    if {![string match SDFH* [$master getName]]} {
      lappend scan_left "[$inst getName] ([$master getName])"
    }
    continue
  }
  set scan_master [$scan_db findMaster SDFHx${drive}_ASAP7_75t_${vt}]

  # the SDFH twin has the same drive, threshold and QN output, so the function
  # is unchanged while SE is low. It keeps the name, place and connections.
  set name [$inst getName]
  set scan_inst [odb::dbInst_create $scan_block $scan_master "${name}.scan_swap"]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  set location [$inst getLocation]
  $scan_inst setOrient [$inst getOrient]
  $scan_inst setLocation {*}$location
  $scan_inst setPlacementStatus [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr scan_swapped
}

if {[llength $scan_left]} {
  error "scan swap: no scan twin for [llength $scan_left] flops, such as [lrange $scan_left 0 4]"
}
puts "scan swap: $scan_swapped flops"
