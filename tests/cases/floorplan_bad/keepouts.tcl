# A register moved against a stream buffer, inside its halo.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    set box [$inst getBBox]
    break
  }
}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$box xMin] - 200}] [$box yMin]
    break
  }
}
