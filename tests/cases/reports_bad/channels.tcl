# The east slice of the lower row moved 20 um further east, as a floorplan
# that spread the slices over the die would place it.
set block [ord::get_db_block]
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tsf_slice"} {
    set box [$inst getBBox]
    lappend slices [list [$box yMin] [$box xMin] $inst]
  }
}
set lower [lsort -integer -index 0 $slices]
set row [lsort -integer -index 1 [lrange $lower 0 1]]
set east [lindex $row end 2]
$east setPlacementStatus PLACED
lassign [$east getLocation] x y
$east setLocation [expr {$x + 20 * [$block getDbUnitsPerMicron]}] $y
