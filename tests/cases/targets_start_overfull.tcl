# rows of the bank taken away from the top down until its start utilization is
# more than 1.2 points over the plan, so the start utilization check must fail
set limit [expr {[dict get $target start_utilization] + 0.012}]
set cell_area [flow::std_cell_area]
set rows [lsort -decreasing -integer -index 0 [lmap row [[flow::block] getRows] {list [[$row getBBox] yMin] $row}]]
foreach entry $rows {
  if {$cell_area / [row_area] > $limit} break
  odb::dbRow_destroy [lindex $entry 1]
}
