# every VDD strap on M5 between u_a0 and u_a1 taken out, so the rails of the
# action column reach no supply
set block [flow::block]
set west [[[flow::find_macro u_a0] getBBox] xMax]
set east [[[flow::find_macro u_a1] getBBox] xMin]
set removed 0
foreach swire [[$block findNet VDD] getSWires] {
  foreach wire [$swire getWires] {
    if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} continue
    if {[$wire xMin] > $west && [$wire xMax] < $east} {
      odb::dbSBox_destroy $wire
      incr removed
    }
  }
}
puts "removed $removed VDD straps on M5 between u_a0 and u_a1"
