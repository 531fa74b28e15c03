# every second logic cell of the bank, the spares aside, swapped to its SLVT
# twin, far over the 25% share, so the threshold check must fail
set count 0
foreach inst [[flow::block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_R $name] && ![string match *_ASAP7_75t_L $name]} continue
  if {$name in $flow::physical_cells || [$inst isDoNotTouch] || [incr count] % 2} continue
  set twin [[ord::get_db] findMaster [regsub {_[RL]$} $name _SL]]
  if {$twin ne "NULL"} {
    $inst swapMaster $twin
  }
}
