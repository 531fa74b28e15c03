# u_dly2 moved onto u_dly0, so the flow check must fail
set moved [flow::find_macro u_dly2]
set target [flow::find_macro u_dly0]
$moved setPlacementStatus PLACED
$moved setLocation {*}[$target getLocation]
$moved setPlacementStatus FIRM
