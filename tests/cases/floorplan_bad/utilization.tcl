# Half of the placed cells removed, as if the core were sized for twice the logic.
set block [ord::get_db_block]
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP" && ![string match SDF* [$master getName]] && [incr count] % 2 == 0} {
    odb::dbInst_destroy $inst
  }
}
