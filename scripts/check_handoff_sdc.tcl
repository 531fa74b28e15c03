set handoff [file normalize $::env(HANDOFF)]
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$handoff/$level/${level}_$corner.$mode.sdc"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$handoff/$level/$level.spef"}]
set platform $::env(FLOW_HOME)/platforms/asap7
set name "$level $mode $corner"

set failures 0
proc verdict {ok message} {
  puts [format "%-5s %s" [expr {$ok ? "PASS" : "FAIL"}] [string trimright $message]]
  if {!$ok} {
    incr ::failures
  }
}

proc finish {} {
  if {$::failures == 0} {
    puts "check_handoff_sdc $::name: all passed"
    exit 0
  }
  puts "check_handoff_sdc $::name: $::failures failed"
  exit 1
}

# the kit's cells, the platform's SRAM views, and the partitions' views at the top
set libraries {}
foreach vt {R L SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend libraries [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_2*.lib.gz]] 0]
  }
  lappend libraries $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}
lappend libraries $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeram7_64x256.lib
if {$level eq "upf_slice"} {
  lappend libraries $handoff/rule_bank/rule_bank_$corner.lib $handoff/hdr_pipe/hdr_pipe_$corner.lib
}
set views [concat $libraries [list $handoff/$level/$level.v $spef $sdc]]
set missing {}
foreach view $views {
  if {![file isfile $view]} {
    lappend missing $view
  }
}
verdict [expr {[llength $missing] == 0}] "$name views: [llength $missing] of [llength $views] missing $missing"
if {[llength $missing]} {
  finish
}

# The kit's clock gates hold their falling CLK to GCLK arc under the condition
# ENA + !ENA SE, which is always true but reads as unknown while scan_en is
# held high and ENA is not known, so in mode shift the timer loses the clock
# through every gate. Sign-off reads these cells without the condition, and so
# does this check.
set work [file join [file normalize $::env(WORK)] liberty [join [list $level $mode $corner] _]]
file mkdir $work
set repaired 0
foreach library $libraries {
  if {[string match *_SEQ_* [file tail $library]]} {
    set channel [open $library]
    set text [read $channel]
    close $channel
    incr repaired [regsub -all {(timing_type : combinational_fall;\n\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";\n} $text {\1} text]
    set library [file join $work [file tail $library]]
    set channel [open $library w]
    puts -nonewline $channel $text
    close $channel
  }
  read_liberty $library
}
verdict [expr {$repaired > 0}] "$name clock gate arcs read without their condition: $repaired"
read_verilog $handoff/$level/$level.v
link_design $level

set channel [open $sdc]
set first [gets $channel]
close $channel
verdict [string match "# generated-by: scripts/handoff_sdc.tcl from *" $first] "$name [file tail $sdc] names its generator: $first"

# a file read from inside the constraints is one that the integrator lacks
set ::sourced {}
foreach command {source include} {
  rename $command hidden_$command
  proc $command {args} [format {
    lappend ::sourced "%s [lindex $args end]"
    error "%s [lindex $args end]: the hand-off constraints must stand alone"
  } $command $command]
}
with_output_to_variable ::sdc_output {
  set ::sdc_status [catch {read_sdc $::sdc} ::sdc_error]
}
foreach command {source include} {
  rename $command {}
  rename hidden_$command $command
}
verdict [expr {[llength $::sourced] == 0}] "$name [file tail $sdc] reads no other file [join $::sourced {, }]"
verdict [expr {$::sdc_status == 0}] "$name [file tail $sdc] loads [expr {$::sdc_status ? "no: $::sdc_error" : ""}]"

# every warning of the reader counts, an object that matches nothing among them
set warnings [lsearch -all -inline -regexp [split $::sdc_output \n] {^(Warning|Error)}]
verdict [expr {[llength $warnings] == 0}] "$name [file tail $sdc]: [llength $warnings] warnings [lrange $warnings 0 2]"

with_output_to_variable ::spef_output {
  read_spef $::spef
}
set warnings [lsearch -all -inline -regexp [split $::spef_output \n] {^(Warning|Error)}]
verdict [expr {[llength $warnings] == 0}] "$name [file tail $spef]: [llength $warnings] warnings [lrange $warnings 0 2]"

# unconstrained endpoints, unclocked registers and loops. A port without a
# delay is left out, because rst_n keeps only its maximum delay, and an
# endpoint that the timer lists as unconstrained counts only when no path at
# all reaches it, because that maximum delay is the only bound of the reset
# synchronizer's first stage.
with_output_to_variable ::setup_output {
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
}
set findings {}
set listing 0
foreach line [split $::setup_output \n] {
  if {[regexp {^Warning: There (is|are) \d+ unconstrained endpoints?\.} $line]} {
    set listing 1
    continue
  }
  if {$listing && [regexp {^\s+(\S+)$} $line -> endpoint]} {
    set ::endpoint $endpoint
    with_output_to_variable ::paths {
      report_checks -to [get_pins -quiet $::endpoint] -to [get_ports -quiet $::endpoint] -path_delay max -format end
    }
    if {[string match "*No paths found*" $::paths]} {
      lappend findings "unconstrained $endpoint"
    }
    continue
  }
  set listing 0
  if {[string trim $line] ne ""} {
    lappend findings $line
  }
}
verdict [expr {[llength $findings] == 0}] "$name check_setup: [llength $findings] findings [lrange $findings 0 3]"

finish
