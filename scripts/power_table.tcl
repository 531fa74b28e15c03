lassign $argv power_dir stage corners signoff_dir grade
set levels {rule_bank hdr_pipe upf_slice}
set copies {rule_bank 4 hdr_pipe 1 upf_slice 1}

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# every figure of every level and corner, or no table at all
set missing {}
foreach level $levels {
  foreach corner $corners {
    set path [file join $power_dir $level $stage $corner power.txt]
    if {![file exists $path] || ![regexp -line {^power_mw ([0-9.]+)$} [read_text $path] -> figure]} {
      lappend missing $path
      continue
    }
    set power($level,$corner) $figure
  }
}
if {[llength $missing]} {
  puts stderr "power_table: no figure in [join $missing {, }]"
  exit 1
}

foreach corner $corners {
  set power(slice,$corner) 0.0
  foreach level $levels {
    set power(slice,$corner) [expr {$power(slice,$corner) + [dict get $copies $level] * $power($level,$corner)}]
  }
}

# sign-off's own figure at TT, where its reports are at hand
foreach level $levels {
  set path [file join $signoff_dir $level$grade report.json]
  set signoff($level) ""
  if {[file exists $path] && [regexp {"power_mw":\s*([-+0-9.eE]+)} [read_text $path] -> figure]} {
    set signoff($level) $figure
  }
}
if {$signoff(upf_slice) ne "" && $signoff(rule_bank) ne "" && $signoff(hdr_pipe) ne ""} {
  # the slice's run counts a partition only where the partition's own run
  # judged the same layout
  set partitions [expr {4 * $signoff(rule_bank) + $signoff(hdr_pipe)}]
  set path [file join $signoff_dir upf_slice$grade report.json]
  if {![regexp {"macro_power_mw":\s*([-+0-9.eE]+)} [read_text $path] -> counted] || abs($counted - $partitions) > 0.01} {
    puts stderr "power_table: $path does not count the partitions' power of their own runs ($partitions mW)"
    exit 1
  }
  set signoff(slice) $signoff(upf_slice)
  set signoff(upf_slice) [expr {$signoff(upf_slice) - 4 * $signoff(rule_bank) - $signoff(hdr_pipe)}]
} else {
  set signoff(slice) ""
}

set commit [exec git rev-parse --short HEAD]
if {[exec git status --porcelain -- scripts flow tools tb designs signoff] ne ""} {
  append commit " with uncommitted changes"
}
puts "Power estimate of the $stage layouts in [file normalize [file join $power_dir ..]], scripts at commit $commit."
puts "Every figure is an estimate in mW. The slice is 4 x rule_bank + hdr_pipe + upf_slice."
puts ""

set header [list level {*}[lmap corner $corners {format "%s (est.)" $corner}] "sign-off TT" "TT against sign-off"]
set rows {}
foreach level [concat $levels slice] {
  set row [list [expr {$level eq "slice" ? "slice" : "$level"}]]
  foreach corner $corners {
    lappend row [format %.2f $power($level,$corner)]
  }
  if {$signoff($level) eq ""} {
    lappend row "no report" ""
  } else {
    lappend row [format %.2f $signoff($level)] [format "%+.1f%%" [expr {100 * ($power($level,TT) / $signoff($level) - 1)}]]
  }
  lappend rows $row
}

set widths {}
foreach column [lsort -integer [lsearch -all $header *]] {
  set width 0
  foreach row [concat [list $header] $rows] {
    set width [expr {max($width, [string length [lindex $row $column]])}]
  }
  lappend widths $width
}
set rule [join [lmap width $widths {string repeat = $width}] "  "]
proc table_row {row widths} {
  set cells {}
  foreach cell $row width $widths {
    lappend cells [format "%-*s" $width $cell]
  }
  return [string trimright [join $cells "  "]]
}
puts $rule
puts [table_row $header $widths]
puts $rule
foreach row $rows {
  puts [table_row $row $widths]
}
puts $rule
