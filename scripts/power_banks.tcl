lassign $argv folder banks

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# every bank's figure, or no table at all
set total 0.0
set figures {}
foreach bank $banks {
  set path [file join $folder $bank TT power.txt]
  if {![file exists $path] || ![regexp -line {^power_mw ([0-9.]+)$} [read_text $path] -> figure]} {
    puts stderr "power_banks: no figure in $path"
    exit 1
  }
  dict set figures $bank $figure
  set total [expr {$total + $figure}]
}

puts "bank instances at TT on the workload, each from its own activity (estimates)"
dict for {bank figure} $figures {
  puts [format "%-8s %8.3f mW" $bank $figure]
}
set first [dict get $figures [lindex $banks 0]]
puts [format "%-8s %8.3f mW, against %.3f mW for four copies of %s" sum $total [expr {4 * $first}] [lindex $banks 0]]
