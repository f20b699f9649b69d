source [file dirname [info script]]/design_reports.tcl

read_level_def

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set target_pct [dict get {tsf_slice 53.0 tsf_top {}} $level]
set tolerance_pct 1.0
set max_channel_um 12.0

# UTILIZATION
# Standard cells and taps over the core less its macros and slices. Fill and
# decap cells are left out.
set cell_area 0.0
set fill_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area $master]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_SPACER"} {
    set fill_area [expr {$fill_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set free_area [expr {$core_area - $macro_area}]
if {$free_area <= 0} {
  error "core of $core_area um2 holds $macro_area um2 of macros"
}
set utilization [expr {100.0 * $cell_area / $free_area}]
puts [format "core %.1f um2, macros %.1f um2, cells %.1f um2, fill %.1f um2" \
  $core_area $macro_area $cell_area $fill_area]
figure utilization_pct [format %.2f $utilization]
set faults {}
if {$target_pct eq ""} {
  puts "NOTE $level: no utilization target at this level"
} elseif {abs($utilization - $target_pct) > $tolerance_pct} {
  lappend faults [format "utilization %.2f%% is more than %.0f point from %.0f%%" $utilization $tolerance_pct $target_pct]
}
verdict utilization $faults

# CHANNELS BETWEEN SLICES
# Slices that share a bottom edge form a row, and each gap between
# neighbours in a row is a channel.
if {[llength $block_masters] == 0} {
  puts "NOTE $level: no slices at this level, so no channels"
} else {
  set faults {}
  set rows [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $block_masters} {
      set box [$inst getBBox]
      dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [string map {\\ {}} [$inst getName]]]
    }
  }
  set channels 0
  dict for {bottom members} $rows {
    set members [lsort -integer -index 0 $members]
    for {set i 1} {$i < [llength $members]} {incr i} {
      lassign [lindex $members [expr {$i - 1}]] west_x0 west_x1 west_name
      lassign [lindex $members $i] east_x0 east_x1 east_name
      set gap [expr {double($east_x0 - $west_x1) / $dbu}]
      puts [format "channel %s to %s at y %.2f: %.2f um" $west_name $east_name [expr {double($bottom) / $dbu}] $gap]
      figure channel_um/$west_name/$east_name [format %.2f $gap]
      incr channels
      if {$gap > $max_channel_um} {
        lappend faults [format "channel of %.2f um between %s and %s, above %.0f um" $gap $west_name $east_name $max_channel_um]
      }
    }
  }
  if {$channels == 0} {
    lappend faults "no two slices share a row"
  }
  verdict channels $faults
}
finish routed_floorplan
