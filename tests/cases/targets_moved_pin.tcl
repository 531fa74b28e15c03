# hin_valid moved from the south edge to the north edge of hdr_pipe, so the
# pin side check must fail
set block [flow::block]
set die [$block getDieArea]
set pin [lindex [[$block findBTerm hin_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set x [$box xMin]
set width [expr {[$box xMax] - $x}]
set height [expr {[$box yMax] - [$box yMin]}]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x [expr {[$die yMax] - $height}] [expr {$x + $width}] [$die yMax]
