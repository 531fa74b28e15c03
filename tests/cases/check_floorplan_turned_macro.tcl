# T turned back to R0 in place, so that its pins face the back of K1 and not
# the port column, so the floorplan check must fail on this layout
set inst [flow::find_macro u_t]
set box [$inst getBBox]
set x [$box xMin]
set y [$box yMin]
$inst setPlacementStatus PLACED
$inst setOrient R0
$inst setLocation $x $y
$inst setPlacementStatus FIRM
