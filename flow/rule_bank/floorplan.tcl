# outline
lassign [flow::master_size fakeram_256x128] ram_width ram_height
lassign $macro_halo halo_x halo_y

set row_width [expr {7 * $ram_width + 3 * $channel_width}]
set keepout [expr {($row_width + $halo_x) * ($ram_height + $halo_y)}]
set cell_area [flow::std_cell_area]
set core_width [flow::snap_up [expr {$row_width + $halo_x + $port_column}] 0.054]
set core_height [expr {max(($cell_area / $utilization + $keepout) / $core_width, $ram_height + $halo_y + $min_band) + $top_strip}]
set core_height [flow::snap_up $core_height 0.27]
puts [format "cell area %.1f um2, keep-out %.1f um2" $cell_area $keepout]
flow::outline $core_width $core_height $core_margin

# macro row along the outer (north) edge, below a strip of rows
# Pairs face each other across a plain channel, so the first of each pair is
# mirrored to bring its pins to its east side. T faces the port column.
set row_y [expr {floor(($core_margin + $core_height - $top_strip - $ram_height) / 0.048) * 0.048}]
flow::place_row $core_margin $row_y [list \
  u_c  MY 0 \
  u_m  R0 $channel_width \
  u_a0 MY 0 \
  u_a1 R0 $channel_width \
  u_k0 MY 0 \
  u_k1 R0 $channel_width \
  u_t  MY 0]

# every signal pin on the port (east) edge, on its inner half
set die_height [expr {$core_height + 2 * $core_margin}]
set_io_pin_constraint -pin_names [flow::ports *] -region right:[expr {$core_margin + 1.0}]-[expr {$die_height / 2}]
