# a tap cell moved into the halo on the pin edge of an index bank
set bank [[$block findInst u_enqueue/u_index_low.u_macro] getBBox]
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[$bank xMax] + 540}] [expr {[$bank yMin] + 2700}]
    break
  }
}
