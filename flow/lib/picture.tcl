source [file join [file dirname [info script]] common.tcl]

flow::read_libraries
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "placed"}]
read_def [file join $flow::build $stage.def]

# Outlines alone, without layers: at this scale the straps hide the cells,
# and the partitions' abstracts would cover the top's spine and channel.
save_image -width 1000 -display_option {Layers/* false} [file join $flow::build $stage.png]
