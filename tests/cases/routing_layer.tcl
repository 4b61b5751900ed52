# an egress pin raised to M7, above the partition's layers
set pin [lindex [[$block findBTerm eg_ready] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
odb::dbBox_destroy $box
odb::dbBox_create $pin [[ord::get_db_tech] findLayer M7] {*}$rect
