# the reader knows only the statements that a block abstract needs, and every
# other line counts as unparsed
proc read_abstract {path dbu} {
  set size {}
  set pins [dict create]
  set obstructions {}
  set unparsed {}
  set state top
  set layer ""
  set number 0
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set known 1
    switch $state {
      top {
        if {[regexp {^(VERSION|BUSBITCHARS|DIVIDERCHAR) \S+ ;$} $line]} {
        } elseif {$line eq "UNITS"} {
          set state units
        } elseif {[regexp {^MACRO (\S+)$} $line -> macro]} {
          set state macro
        } elseif {$line eq "END LIBRARY"} {
          set state done
        } else {
          set known 0
        }
      }
      units {
        if {[regexp {^DATABASE MICRONS \d+ ;$} $line]} {
        } elseif {$line eq "END UNITS"} {
          set state top
        } else {
          set known 0
        }
      }
      macro {
        if {[regexp {^(FOREIGN \S+ 0 0|CLASS BLOCK|ORIGIN 0 0|SYMMETRY [XY R90 ]+) ;$} $line]} {
        } elseif {[regexp {^SIZE (\S+) BY (\S+) ;$} $line -> width height]} {
          set size [list [expr {round($width * $dbu)}] [expr {round($height * $dbu)}]]
        } elseif {[regexp {^PIN (\S+)$} $line -> pin]} {
          dict set pins $pin {direction "" use "" shapes {}}
          set state pin
        } elseif {$line eq "OBS"} {
          set layer ""
          set state obs
        } elseif {$line eq "END $macro"} {
          set state top
        } else {
          set known 0
        }
      }
      pin {
        if {[regexp {^SHAPE \S+ ;$} $line]} {
        } elseif {[regexp {^DIRECTION (\S+) ;$} $line -> direction]} {
          dict set pins $pin direction $direction
        } elseif {[regexp {^USE (\S+) ;$} $line -> use]} {
          dict set pins $pin use $use
        } elseif {$line eq "PORT"} {
          set layer ""
          set state port
        } elseif {$line eq "END $pin"} {
          set state macro
        } else {
          set known 0
        }
      }
      port -
      obs {
        if {[regexp {^LAYER (\S+) ;$} $line -> layer]} {
        } elseif {$layer ne "" && [regexp {^RECT +(\S+) +(\S+) +(\S+) +(\S+) ;$} $line -> x1 y1 x2 y2]} {
          set shape [list $layer]
          foreach value [list $x1 $y1 $x2 $y2] {
            lappend shape [expr {round($value * $dbu)}]
          }
          if {$state eq "port"} {
            dict with pins $pin {
              lappend shapes $shape
            }
          } else {
            lappend obstructions $shape
          }
        } elseif {$line eq "END"} {
          set state [expr {$state eq "port" ? "pin" : "macro"}]
        } else {
          set known 0
        }
      }
      default {
        set known 0
      }
    }
    if {!$known} {
      lappend unparsed "$number: $line"
    }
  }
  close $channel
  if {$state ne "done"} {
    lappend unparsed "end of file in $state"
  }
  if {[llength $size] != 2} {
    lappend unparsed "no SIZE"
  }
  return [dict create size $size pins $pins obstructions $obstructions unparsed $unparsed]
}
