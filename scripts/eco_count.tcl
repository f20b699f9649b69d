source [file dirname [info script]]/design_reports.tcl

set mode $::env(MODE)
set out $::env(ECO_DIR)
file mkdir $out
set hold_target_ps $::env(HOLD_SLACK_PS)
set slew_target_ps 65.0
set slew_limit_ps 90.0

# DESIGN AT SS AND FF
# The top reads the slice through its timing view of each corner.
read_level_lef
define_corners SS FF
foreach corner {SS FF} {
  read_level_liberty $corner $corner
  if {[llength $block_masters] > 0} {
    read_liberty -corner $corner [input_file BLOCK_LIB_$corner]
  }
}
read_def [input_file DEF]

set clock_tree_built [expr {$::env(CLOCKS) eq "propagated"}]
set sdc_mode $mode
read_sdc [input_file SDC]
if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
} else {
  unset_propagated_clock [all_clocks]
}

if {$::env(PARASITICS) eq "extracted"} {
  foreach corner {SS FF} {
    read_spef -corner $corner [input_file SPEF_$corner]
  }
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "NOTE $level $mode: wires estimated from placement"
}
apply_edit

# HOLD ENDPOINTS UNDER THE B0 MARGIN
# Every endpoint whose hold slack at SS or FF is under the margin needs a
# buffer or a resize, one cell at least.
set endpoints [dict create]
foreach path [find_timing_paths -path_delay min -slack_max $hold_target_ps -group_path_count 1000000 -endpoint_path_count 1] {
  set name [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  if {![dict exists $endpoints $name] || $slack < [dict get $endpoints $name]} {
    dict set endpoints $name $slack
  }
}

# NETS BETWEEN 65 AND 90 PS
# The checker lists every pin above a 65 ps limit; each net takes the worst
# transition of its pins. Clock nets are kept apart, because B0 freezes the
# tree and cannot mend them.
set_max_transition $slew_target_ps [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators -digits 2
set text [sta::redirect_string_end]
set nets [dict create]
set clock_nets [dict create]
foreach line [split $text "\n"] {
  if {![regexp {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+(-?[\d.]+)} $line -> pin_name limit slew slack]} {
    continue
  }
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    set pin [get_ports $pin_name]
  }
  set net [get_full_name [get_nets -of_objects $pin]]
  if {[get_property $pin is_clock]} {
    set table clock_nets
  } else {
    set table nets
  }
  if {![dict exists [set $table] $net] || $slew > [dict get [set $table] $net]} {
    dict set $table $net $slew
  }
}
if {![regexp {max slew} $text] && [string trim $text] ne ""} {
  error "transition report not understood: $text"
}

# LISTS FOR THE COUNT ACROSS MODES
set file [open $out/$level.$mode.txt w]
puts $file "mode $mode"
dict for {name slack} $endpoints {
  puts $file "hold $name $slack"
}
dict for {name slew} $nets {
  puts $file "net $name $slew"
}
dict for {name slew} $clock_nets {
  puts $file "clock_net $name $slew"
}
close $file
puts [format "NOTE %s %s: %d hold endpoints under %.0f ps, %d nets and %d clock nets over %.0f ps" \
  $level $mode [dict size $endpoints] $hold_target_ps [dict size $nets] [dict size $clock_nets] $slew_target_ps]
puts "NOTE $level $mode: lists in $out/$level.$mode.txt"

set cells [llength [logic_insts]]
set file [open $out/$level.cells w]
puts $file $cells
close $file
