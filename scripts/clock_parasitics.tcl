source [file join [file dirname [info script]] .. flow lib common.tcl]

# the wires of a level's final layout, extracted afresh for the clock checks
set database [file join $flow::build final.odb]
if {![file exists $database]} {
  puts "clock_parasitics $design: no database at $database"
  exit 1
}
read_db $database
extract_parasitics -ext_model_file $flow::platform/rcx_patterns.rules
write_spef $::env(SPEF)
puts "clock_parasitics $design: $::env(SPEF)"
