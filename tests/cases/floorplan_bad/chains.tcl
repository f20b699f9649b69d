# One flop's scan input cut, which splits its chain.
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
[[lindex $flops [expr {[llength $flops] / 2}]] findITerm SI] disconnect
