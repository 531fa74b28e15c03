# outline
lassign [flow::master_size fakeram7_64x256] ram_width ram_height
lassign $macro_halo halo_x halo_y

# two macros stand one above the other at each end, so the stacks set the
# height and the cell area at the utilization of setup.tcl sets the width
# between them
set cell_area [flow::scan_cell_area]
# one M4 track more, for the lower macro's step onto the track grid
set core_height [flow::snap_up [expr {2 * $ram_height + $stack_gap + 0.048}] 0.27]
set logic_width [expr {$cell_area / $utilization / $core_height + 2 * $halo_x}]
set core_width [flow::snap_up [expr {2 * $ram_width + $logic_width}] 0.054]
puts [format "cell area with scan %.1f um2, logic %.1f um wide" $cell_area $logic_width]
flow::outline $core_width $core_height $core_margin

# delay macros at both ends, pins toward the logic
# no cell lies behind a macro, because pin nets from behind crossed it on M6
# and overflowed. The macros of a stack stand six M4 tracks apart, because at
# one track or abutted the M4 spacing rule broke.
set bottom_y [expr {ceil($core_margin / 0.048) * 0.048}]
set top_y [expr {$bottom_y + $ram_height + $stack_gap}]
set east_x [expr {floor(($core_margin + $core_width - $ram_width) / 0.054) * 0.054}]
foreach {name x y orient} [list \
  u_dly0 $core_margin $top_y MY \
  u_dly2 $core_margin $bottom_y MY \
  u_dly1 $east_x $top_y R0 \
  u_dly3 $east_x $bottom_y R0] {
  set inst [flow::find_macro $name]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}
set logic_west [expr {$core_margin + $ram_width + $halo_x}]
set logic_east [expr {$east_x - $halo_x}]

# the west stack holds the upper half of both beats and the east stack the
# lower half, so each half of the stream data sits below its own stack's side
# of the logic. The rest of the stream ports spread over the whole width.
set die_width [expr {$core_width + 2 * $core_margin}]
set middle [expr {$die_width / 2}]
set upper_half {}
set lower_half {}
foreach port [flow::ports hin_data* hout_data*] {
  regexp {\[(\d+)\]} $port -> bit
  if {$bit >= 256} {
    lappend upper_half $port
  } else {
    lappend lower_half $port
  }
}
set stream_control [lmap port [flow::ports hin_* hout_*] {
  if {$port in $upper_half || $port in $lower_half} continue
  set port
}]
set_io_pin_constraint -pin_names $upper_half -region bottom:$logic_west-[expr {$middle - 1.0}]
set_io_pin_constraint -pin_names $lower_half -region bottom:[expr {$middle + 1.0}]-$logic_east
set_io_pin_constraint -pin_names $stream_control -region bottom:$logic_west-$logic_east

# requests, responses, registers, clock, reset and scan above the logic
set north [lmap port [flow::ports *] {
  if {[string match hin_* $port] || [string match hout_* $port]} continue
  set port
}]
set_io_pin_constraint -pin_names $north -region top:$logic_west-$logic_east
