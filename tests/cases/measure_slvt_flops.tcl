# every register of the partition swapped for its SLVT twin
set db [ord::get_db]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match *DFF*_ASAP7_75t_L $name] || [string match SDF*_ASAP7_75t_L $name]} {
    $inst swapMaster [$db findMaster [string range $name 0 end-1]SL]
  }
}
