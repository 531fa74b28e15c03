# every AOI21 spare within 15 um of the die's centre on both axes wired to a
# net of its own, as a fix would use it, so that the AOI21 spares left leave
# the middle of the level beyond the 15 um reach
set block [flow::block]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set half [expr {15 * [$block getDbUnitsPerMicron]}]
foreach inst [$block getInsts] {
  if {![string match spare_*_aoi21_* [$inst getName]]} continue
  set box [$inst getBBox]
  if {abs(([$box xMin] + [$box xMax]) / 2 - $centre_x) > $half || abs(([$box yMin] + [$box yMax]) / 2 - $centre_y) > $half} continue
  $inst setDoNotTouch 0
  [$inst findITerm Y] connect [odb::dbNet_create $block case_[$inst getName]]
  $inst setDoNotTouch 1
}
