source [file dirname [info script]]/design_reports.tcl

set limit_pct 15.0

# DESIGN AT TT
# Power is taken at the typical corner, in the functional mode, with the
# activity of each window annotated on registers, clock gates and inputs.
read_level_lef
read_level_liberty TT
if {[llength $block_masters] > 0} {
  read_liberty [input_file BLOCK_LIB_TT]
}
read_def [input_file DEF]
set clock_tree_built [expr {$::env(CLOCKS) eq "propagated"}]
set sdc_mode func
read_sdc [input_file SDC]
if {$::env(PARASITICS) eq "extracted"} {
  read_spef [input_file SPEF]
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "NOTE $level: wires estimated from placement"
}

# Standard-cell power is the total less macros and pads.
proc cell_power {window} {
  sta::redirect_string_begin
  report_power -digits 6
  set text [sta::redirect_string_end]
  puts $text
  set values [dict create]
  foreach group {Macro Pad Total} {
    if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text -> internal switching leakage total]} {
      error "no $group row in the power report of the $window window"
    }
    dict set values $group $total
  }
  return [expr {([dict get $values Total] - [dict get $values Macro] - [dict get $values Pad]) * 1e3}]
}

# WINDOWS
set power [dict create]
foreach window {load idle} {
  source [input_file ACTIVITY_[string toupper $window]]
  apply_edit
  dict set power $window [cell_power $window]
  figure ${window}_cell_power_mw [format %.4f [dict get $power $window]]
}

set load [dict get $power load]
if {$load <= 0} {
  error "full-load power of $load mW"
}
set share [expr {100.0 * [dict get $power idle] / $load}]
figure idle_power_pct [format %.2f $share]
set faults {}
if {$share > $limit_pct} {
  lappend faults [format "idle standard-cell power is %.2f%% of full load, above %.0f%%" $share $limit_pct]
}
verdict idle_power $faults
finish idle_power
