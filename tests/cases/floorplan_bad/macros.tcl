# A stream buffer turned upside down, its pins no longer facing the lane.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    break
  }
}
