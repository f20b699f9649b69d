# A hold buffer beside every flop, as a hold repair run against a clock tree
# far out of balance would add them.
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set count 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    odb::dbInst_create $block $buffer hold[incr count]
  }
}
