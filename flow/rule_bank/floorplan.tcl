# outline
lassign [flow::master_size fakeram_256x128] ram_width ram_height
lassign $macro_halo halo_x halo_y

# the macros fill the height, and every pair of pin edges faces a column of
# rows with the unit that reads it. The rows for the planned utilization are
# shared out over the columns by their weights.
set cell_area [flow::scan_cell_area]
set rows_needed [expr {$cell_area / $utilization}]
set core_height [flow::snap_up [expr {$ram_height + $halo_y + $top_gap}] 0.27]
set fixed_width [expr {7 * $ram_width + 7 * $halo_x}]
set core_width [flow::snap_up [expr {$fixed_width + $rows_needed / $core_height}] 0.054]
set total_weight [tcl::mathop::+ {*}[dict values $column_weights]]
set column_width [dict map {name weight} $column_weights {
  expr {$rows_needed / $core_height * $weight / $total_weight}
}]
puts [format "cell area with scan %.1f um2, rows %.1f um2, columns %s" $cell_area $rows_needed $column_width]
flow::outline $core_width $core_height $core_margin

# macro row along the outer (north) edge
# the first of each pair is mirrored to bring its pins east, onto the column
# between the pair. T faces the port column.
set row_y [expr {floor(($core_margin + $core_height - $top_gap - $ram_height) / 0.048) * 0.048}]
set gap(update) [expr {2 * $halo_x + [dict get $column_width update]}]
set gap(action) [expr {2 * $halo_x + [dict get $column_width action]}]
set gap(key) [expr {2 * $halo_x + [dict get $column_width key]}]
flow::place_row $core_margin $row_y [list \
  u_c  MY 0 \
  u_m  R0 $gap(update) \
  u_a0 MY 0 \
  u_a1 R0 $gap(action) \
  u_k0 MY 0 \
  u_k1 R0 $gap(key) \
  u_t  MY 0]

# every signal pin on the port (east) edge, on its inner half
set die_height [expr {$core_height + 2 * $core_margin}]
set_io_pin_constraint -pin_names [flow::ports *] -region right:[expr {$core_margin + $pin_corner_gap}]-[expr {$die_height / 2}]
