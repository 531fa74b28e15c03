# settings as key=value words
set settings [dict create clock {} hold {} strip {} lib {}]
foreach word $argv {
    if {![regexp {^(\w+)=(.*)$} $word -> key value]} {
        error "eq_job.tcl takes KEY=VALUE words, not $word"
    }
    if {$key in {clock hold strip lib}} {
        dict lappend settings $key $value
    } else {
        dict set settings $key $value
    }
}
set top [dict get $settings top]

proc read_file {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc write_file {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# inputs one folder below the job
set folder [file normalize [dict get $settings folder]]
file delete -force $folder/in
file mkdir $folder/in
set ref [dict get $settings ref]
file copy $ref $folder/in/ref.v
file copy $ref.boxes $folder/in/ref.v.boxes
file copy [dict get $settings stages] $folder/in/stages

# the reference has no scan outputs, so the netlist copy keeps them as wires
set netlist [read_file [dict get $settings netlist]]
if {![regexp -indices [format {module\s+%s\M} $top] $netlist module_place]} {
    error "[dict get $settings netlist] has no module $top"
}
set module_start [lindex $module_place 0]
set header_end [string first ";" $netlist $module_start]
set header [string range $netlist $module_start $header_end]
set body [string range $netlist [expr {$header_end + 1}] end]
foreach port [dict get $settings strip] {
    regsub -all [format {\s*,\s*%s\M} $port] $header {} header
    regsub -all [format {\(\s*%s\s*,\s*} $port] $header {(} header
    set declaration [format {(?n)^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?%s\s*;)} $port]
    regsub -all $declaration $body {\1wire\2} body
    if {[regexp [format {\m%s\M} $port] $header]} {
        error "could not take $port off the ports of $top"
    }
}
write_file $folder/in/net.v "[string range $netlist 0 [expr {$module_start - 1}]]$header$body"

# an x in the reference may take any value where the rtl leaves one open
set golden_x free
set findings [file rootname $ref].findings
if {[file exists $findings]} {
    foreach line [split [read_file $findings] "\n"] {
        if {[lindex $line 0] in {x undriven full_case parallel_case}} {
            set golden_x dont_care
        }
    }
}

proc yaml_list {words} {
    return "\[[join [lmap word $words { format '%s' $word }] {, }]\]"
}

set constants [lmap pair [dict get $settings hold] {
    lassign [split $pair :] port value
    format "%s: %s" $port $value
}]

set job "input_paths:
  - \['in/ref.v', 'in/ref.v.boxes'\]
  - \['in/net.v', 'in/ref.v.boxes'\]
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [yaml_list [dict get $settings lib]]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [yaml_list [dict get $settings clock]]
constants: {[join $constants {, }]}
hints: \['in/stages'\]
threads: [dict get $settings threads]
budget_wall_s: [dict get $settings budget]
report_json: 'report.json'
"
write_file $folder/job.yaml $job
