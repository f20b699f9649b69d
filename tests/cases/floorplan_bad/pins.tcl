# The dispatch valid pin moved to the north edge, away from the spine.
set block [ord::get_db_block]
set term [$block findBTerm disp_valid]
set pin [lindex [$term getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
set top [[$block getDieArea] yMax]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $term]
odb::dbBox_create $pin $layer [$box xMin] [expr {$top - $height}] [expr {[$box xMin] + $width}] $top
$pin setPlacementStatus PLACED
