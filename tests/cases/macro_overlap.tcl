# the second index bank dropped onto the first
set first [$block findInst u_enqueue/u_index_high.u_macro]
set second [$block findInst u_enqueue/u_index_low.u_macro]
$second setPlacementStatus PLACED
$second setLocation {*}[$first getLocation]
