# the spares of the bank's port column removed, as if an ECO had used them
# all, so the count and reach of every spare type must fail
set east [[[flow::find_macro u_t] getBBox] xMax]
foreach inst [[flow::block] getInsts] {
  if {![string match spare_* [$inst getName]] || [[$inst getBBox] xMin] < $east} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      $net setDoNotTouch 0
    }
  }
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}
