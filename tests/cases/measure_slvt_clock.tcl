# the clock tree buffers of the partition swapped for their SLVT twins
set db [ord::get_db]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match clkbuf* [$inst getName]] && [regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> base]} {
    $inst swapMaster [$db findMaster ${base}SL]
  }
}
