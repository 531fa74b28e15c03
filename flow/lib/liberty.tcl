namespace eval flow {}

# The kit's clock gates hold their falling CLK to GCLK arc under the
# condition ENA + !ENA SE, which is always true. A timer reads it as ENA
# while scan_en is held low and as unknown while it is held high, and in
# both modes loses the clock through every gate. The sequential libraries
# are therefore read from a copy in WORK without that condition, as sign-off
# reads them.
proc flow::clock_gate_library {library work} {
  if {![string match *_SEQ_* [file tail $library]]} {
    return $library
  }
  set copy [file join $work [file tail $library]]
  if {[file exists $copy] && [file mtime $copy] >= [file mtime $library]} {
    return $copy
  }
  set channel [open $library]
  set text [read $channel]
  close $channel
  set arcs [regsub -all {(timing_type : combinational_fall;\n\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";\n} $text {\1} text]
  if {$arcs == 0} {
    error "liberty: no conditional clock gate arc in $library"
  }
  file mkdir $work
  set partial $copy.[pid]
  set channel [open $partial w]
  puts -nonewline $channel $text
  close $channel
  file rename -force $partial $copy
  return $copy
}
