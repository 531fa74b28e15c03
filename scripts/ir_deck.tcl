# Each rail's grid is written as a SPICE deck once the estimate is done, for
# the split of its drop by layer. A rail without a voltage file was not
# analyzed and gets no deck. Old decks and voltage files are removed first,
# so that a run that stops early leaves no deck behind.
foreach net {VDD VSS} {
  file delete [file join $::out_dir $net.sp] [file join $::out_dir $net.voltage.csv]
}

rename finish finish_estimate
proc finish {} {
  foreach net {VDD VSS} {
    if {![file exists [file join $::out_dir $net.voltage.csv]]} {
      puts "ir_deck: no $net deck, because the rail was not analyzed"
      continue
    }
    set deck [file join $::out_dir $net.sp]
    if {[catch {write_pg_spice -net $net $deck} message]} {
      puts "ir_deck: no $net deck: $message"
      file delete $deck
    } else {
      puts "ir_deck: $net grid written to $deck"
    }
  }
  finish_estimate
}
