# the bank's die widened to 172.000 um, beyond release 2.1's outline
set die [[flow::block] getDieArea]
[flow::block] setDieArea [odb::Rect [$die xMin] [$die yMin] [expr {[$die xMin] + 172000}] [$die yMax]]
