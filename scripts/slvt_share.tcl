source [file dirname [info script]]/design_reports.tcl

read_level_def

# COUNT BY FLAVOUR
set limit_pct 32.0
set counts [dict create R 0 L 0 SL 0]
set areas [dict create R 0.0 L 0.0 SL 0.0]
set unknown {}
foreach inst [logic_insts] {
  set master [$inst getMaster]
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    lappend unknown "[$inst getName] ([$master getName]) has no known threshold flavour"
    continue
  }
  dict incr counts $flavour
  dict set areas $flavour [expr {[dict get $areas $flavour] + [master_area $master]}]
}
verdict flavours $unknown

set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
set total_area [expr {[dict get $areas R] + [dict get $areas L] + [dict get $areas SL]}]
foreach flavour {R L SL} {
  puts [format "%-4s %7d cells %5.1f%%  %9.1f um2 %5.1f%%" ${flavour}VT [dict get $counts $flavour] \
    [expr {100.0 * [dict get $counts $flavour] / $total}] [dict get $areas $flavour] \
    [expr {100.0 * [dict get $areas $flavour] / $total_area}]]
}

# SHARE OF CELLS AND OF CELL AREA
# The limit is held against both readings.
set share [expr {100.0 * [dict get $counts SL] / $total}]
set area_share [expr {100.0 * [dict get $areas SL] / $total_area}]
figure slvt_pct [format %.2f $share]
figure slvt_area_pct [format %.2f $area_share]
figure logic_cells $total
figure logic_area_um2 [format %.1f $total_area]
set faults {}
if {$share > $limit_pct} {
  lappend faults [format "SLVT cells are %.2f%% of %d, above %.0f%%" $share $total $limit_pct]
}
if {$area_share > $limit_pct} {
  lappend faults [format "SLVT cells take %.2f%% of %.1f um2 of cell area, above %.0f%%" $area_share $total_area $limit_pct]
}
verdict slvt_share $faults
finish slvt
