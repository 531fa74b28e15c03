# the buffer of hin_data[0] one site to the east
set bterm [[flow::block] findBTerm {hin_data[0]}]
set inst [[lindex [[$bterm getNet] getITerms] 0] getInst]
lassign [$inst getLocation] x y
set site [[lindex [[flow::block] getRows] 0] getSite]
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + [$site getWidth]}] $y
$inst setPlacementStatus FIRM
puts "moved [$inst getName] by one site"
