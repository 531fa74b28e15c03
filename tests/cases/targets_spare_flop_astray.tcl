# two spare flops of the bank led astray: spare_port0_sdfh_0 taken off its
# chain, which closes around it, and spare_key0_sdfh_0 with its clock pin
# on a net that nothing drives. The spare flop check must fail on both.
set block [flow::block]
set flop [$block findInst spare_port0_sdfh_0]
set input [[$flop findITerm SI] getNet]
foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $input
  }
}
[$flop findITerm SI] disconnect

set flop [$block findInst spare_key0_sdfh_0]
[$flop findITerm CLK] disconnect
[$flop findITerm CLK] connect [odb::dbNet_create $block spare_key0_open_clock]
