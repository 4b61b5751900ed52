# die and core of the partition 14 um wider and taller, as if sized for another netlist
set grow [expr {14 * [$block getDbUnitsPerMicron]}]
set core [$block getCoreArea]
set die [$block getDieArea]
$block setDieArea [odb::Rect x [$die xMin] [$die yMin] [expr {[$die xMax] + $grow}] [expr {[$die yMax] + $grow}]]
$block setCoreArea [odb::Rect x [$core xMin] [$core yMin] [expr {[$core xMax] + $grow}] [expr {[$core yMax] + $grow}]]
