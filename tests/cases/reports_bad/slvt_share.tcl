# Two of every five standard cells moved to their SLVT twin, as a timing
# repair that ran without a threshold limit would leave them.
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![regexp {^(.*)_ASAP7_75t_[RL]$} [$master getName] -> base]} {
    continue
  }
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  if {$twin ne "NULL" && [incr count] % 5 < 2} {
    $inst swapMaster $twin
  }
}
