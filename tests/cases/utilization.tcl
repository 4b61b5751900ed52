# the core widened by a fifth, as if the outline had been sized for another netlist
set core [$block getCoreArea]
set die [$block getDieArea]
set grow [expr {[$core dx] / 5}]
$block setDieArea [odb::Rect x [$die xMin] [$die yMin] [expr {[$die xMax] + $grow}] [$die yMax]]
$block setCoreArea [odb::Rect x [$core xMin] [$core yMin] [expr {[$core xMax] + $grow}] [$core yMax]]
