# A copy of every fifth standard cell, as synthesis that duplicated logic
# for timing would leave in the same outline.
set block [ord::get_db_block]
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && [incr count] % 5 == 0} {
    odb::dbInst_create $block $master copy_$count
  }
}
