# outline from the partitions' abstracts
lassign [flow::master_size rule_bank] bank_width bank_height
lassign [flow::master_size hdr_pipe] pipe_width pipe_height

# place_macro moves a block up to one M4 pitch to bring its pins on track,
# so each bank row keeps that much room above it
set track_shift 0.048
set core_width [flow::snap_up [expr {2 * $bank_width + $spine_width}] 0.054]
set stacked [expr {$port_strip + $pipe_height + $channel_height + 2 * ($bank_height + $track_shift)}]
set core_height [flow::snap_up [expr {max($stacked, $core_width / $max_aspect)}] 0.27]
flow::outline $core_width $core_height $core_margin

# height beyond the stack goes to the crossbar between the bank rows
set gap [expr {$core_height - $stacked}]
puts [format "aspect %.3f, spare height %.2f um at the crossbar" [expr {$core_width / $core_height}] $gap]

# banks on both sides of the spine, mirrored so that every port edge faces
# the spine and the inner half of it, which carries the pins, faces the crossbar
set left $core_margin
set right [expr {$core_margin + $core_width - $bank_width}]
set lower [expr {$core_margin + $port_strip + $pipe_height + $channel_height}]
set upper [expr {$core_margin + $core_height - $bank_height - $track_shift}]
set pipe_x [expr {$core_margin + ($core_width - $pipe_width) / 2}]
foreach {name x y orient} [list \
  u_bank0 $left $upper R0 \
  u_bank1 $right $upper MY \
  u_bank2 $left $lower MX \
  u_bank3 $right $lower R180 \
  u_hdr_pipe $pipe_x [expr {$core_margin + $port_strip}] R0] {
  set inst [flow::find_macro $name]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# header streams straight below hdr_pipe's own pins
set pipe [flow::find_macro u_hdr_pipe]
foreach port [flow::ports hin_* hout_*] {
  set iterm [$pipe findITerm $port]
  set box [$iterm getBBox]
  set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
  set x [flow::microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  place_pin -pin_name $port -layer [[$shape getTechLayer] getName] -location [list $x 0] -force_to_die_boundary
}

# clock, reset, timestamp and scan enter at the south-west corner
set corner_top [expr {$core_margin + $port_strip + $pipe_height + $channel_height}]
set_io_pin_constraint -pin_names [flow::ports clk rst_n ts_ns* scan_*] -region left:[expr {$core_margin + 1.0}]-$corner_top
