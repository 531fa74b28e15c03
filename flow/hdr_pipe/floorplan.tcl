# outline
lassign [flow::master_size fakeram7_64x256] ram_width ram_height
lassign $macro_halo halo_x halo_y

set pair_width [expr {2 * $ram_width + 2 * $halo_x}]
set keepout [expr {2 * $pair_width * ($ram_height + $halo_y)}]
set cell_area [flow::std_cell_area]
set core_width [flow::snap_up [expr {2 * $end_column + 2 * $pair_width + $port_region}] 0.054]
set core_height [expr {max(($cell_area / $utilization + $keepout) / $core_width, $ram_height + $halo_y + $min_band)}]
set core_height [flow::snap_up $core_height 0.27]
puts [format "cell area %.1f um2, keep-out %.1f um2" $cell_area $keepout]
flow::outline $core_width $core_height $core_margin

# delay macros along the north edge
# Each pair stands back to back, so every pin edge faces standard cells: the
# end columns or the port region between the pairs.
set row_y [expr {floor(($core_margin + $core_height - $ram_height) / 0.048) * 0.048}]
set west_x [expr {$core_margin + $end_column + $halo_x}]
set east_x [expr {$core_margin + $core_width - $end_column - $halo_x - 2 * $ram_width}]
flow::place_row $west_x $row_y {u_dly0 R0 0 u_dly1 MY 0}
flow::place_row $east_x $row_y {u_dly2 R0 0 u_dly3 MY 0}

# header streams on the south edge, input side west and output side east
set die_width [expr {$core_width + 2 * $core_margin}]
set middle [expr {$die_width / 2}]
set_io_pin_constraint -pin_names [flow::ports hin_*] -region bottom:[expr {$core_margin + 1.0}]-[expr {$middle - 1.0}]
set_io_pin_constraint -pin_names [flow::ports hout_*] -region bottom:[expr {$middle + 1.0}]-[expr {$die_width - $core_margin - 1.0}]

# requests, responses, registers, clock, reset and scan between the pairs
set north [lmap port [flow::ports *] {
  if {[string match hin_* $port] || [string match hout_* $port]} continue
  set port
}]
set region_west [expr {$west_x + 2 * $ram_width + $halo_x}]
set region_east [expr {$east_x - $halo_x}]
set_io_pin_constraint -pin_names $north -region top:$region_west-$region_east
