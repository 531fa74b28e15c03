source [file join [file dirname [info script]] common.tcl]

flow::read_libraries
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "placed"}]
read_def [file join $flow::build $stage.def]

# outlines alone, because at this scale the straps hide the cells and the
# partitions' abstracts would cover the top's spine and channel. The routed
# picture shows the signal layers over the cells.
set image [expr {[info exists ::env(IMAGE)] ? $::env(IMAGE) : $stage}]
if {$image eq "routed"} {
  save_image -width 1000 -display_option {Nets/Power false} -display_option {Nets/Ground false} [file join $flow::build $image.png]
} else {
  save_image -width 1000 -display_option {Layers/* false} [file join $flow::build $image.png]
}
