# one scan flop loses its VDD connection, so the flow check must fail
foreach inst [[flow::block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    break
  }
}
