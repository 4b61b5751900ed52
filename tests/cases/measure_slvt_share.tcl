# every second logic cell swapped for its SLVT twin, flops and clock gates kept
set db [ord::get_db]
set count 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> base] || [regexp {^(DFF|SDF|ICG|TAP)} $name]} {
    continue
  }
  if {[incr count] % 2 == 0} {
    $inst swapMaster [$db findMaster ${base}SL]
  }
}
