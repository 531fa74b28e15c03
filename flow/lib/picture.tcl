source [file join [file dirname [info script]] common.tcl]

flow::read_libraries
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "placed"}]
read_def [file join $flow::build $stage.def]

# the straps hide the cells at this scale, so the picture leaves them out
foreach name {VDD VSS} {
  foreach swire [[[flow::block] findNet $name] getSWires] {
    odb::dbSWire_destroy $swire
  }
}
save_image -width 1200 [file join $flow::build $stage.png]
