# the second partition from the west moved 20 um east, out of its channel pitch
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ceq_port"} {
    lappend partitions [list [[$inst getBBox] xMin] $inst]
  }
}
set moved [lindex [lsort -integer -index 0 $partitions] 1 1]
set place [$moved getLocation]
set shift [expr {20 * [$block getDbUnitsPerMicron]}]
$moved setPlacementStatus PLACED
$moved setLocation [expr {[lindex $place 0] + $shift}] [lindex $place 1]
