source [file dirname [info script]]/design_reports.tcl

read_level_def

# HOLD BUFFERS
# Hold repair names its buffers hold<N>; the kit's HB cells serve only as
# delay, so any of them counts as a hold buffer whatever its name.
set limit_pct 10.0
set name_patterns {hold* eco_hold*}
if {[info exists ::env(HOLD_NAMES)]} {
  set name_patterns $::env(HOLD_NAMES)
}
set master_patterns {HB*_ASAP7_75t_*}

set cells 0
set area 0.0
set hold_cells 0
set hold_area 0.0
set hold_masters [dict create]
foreach inst [logic_insts] {
  set master [$inst getMaster]
  set cell_area [master_area $master]
  incr cells
  set area [expr {$area + $cell_area}]
  set hold 0
  foreach pattern $name_patterns {
    if {[string match $pattern [$inst getName]]} {
      set hold 1
    }
  }
  foreach pattern $master_patterns {
    if {[string match $pattern [$master getName]]} {
      set hold 1
    }
  }
  if {$hold} {
    incr hold_cells
    set hold_area [expr {$hold_area + $cell_area}]
    dict incr hold_masters [$master getName]
  }
}
foreach master [lsort [dict keys $hold_masters]] {
  puts [format "%-24s %6d" $master [dict get $hold_masters $master]]
}

# SHARE OF CELL AREA
set share [expr {100.0 * $hold_area / $area}]
puts [format "hold buffers: %d of %d cells, %.1f of %.1f um2" $hold_cells $cells $hold_area $area]
figure hold_buffers $hold_cells
figure hold_buffer_area_pct [format %.2f $share]
set faults {}
if {$share >= $limit_pct} {
  lappend faults [format "hold buffers take %.2f%% of cell area, not under %.0f%%" $share $limit_pct]
}
verdict hold_buffer_share $faults
finish hold_buffers
