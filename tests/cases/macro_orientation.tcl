# a west pool bank turned in place so that its pins face the core edge
set bank [$block findInst {u_pool/g_bank\[0\].u_bank.u_macro}]
set box [$bank getBBox]
set x [$box xMin]
set y [$box yMin]
$bank setPlacementStatus PLACED
$bank setOrient R0
$bank setLocation $x $y
