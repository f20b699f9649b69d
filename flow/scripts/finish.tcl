source [file dirname [info script]]/load.tcl

set ::clock_tree_built 1
load_stage $::env(IN) {SS FF}
set_propagated_clock [all_clocks]

# FILL
# Plain fillers only: decap cells placed after routing can break spacing to
# the wires above them.
filler_placement $fill_cells
global_connect
check_placement -verbose
supply_check

# CHECK
detailed_route -check_only -output_drc $out/drc.rpt
set violations 0
if {[file exists $out/drc.rpt]} {
  set report [open $out/drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
puts "violations: $violations after fill"
if {$violations > 0} {
  error "fill left $violations routing violations"
}

save_stage 10_finish

# TIMING ON EXTRACTED WIRES
# The finished database's parasitics are kept beside it, for its views and
# for the B0 ECO.
file rename -force [extract_routed] $out/10_finish.spef
report_stage

# ECO SIZE
# The later stepping adds 5 ps of hold uncertainty and cuts the transition
# limit to 65 ps with at most 3% of the cells touched: count the hold ends
# within 10 ps of failing, the pins between 65 and 90 ps, and the hold buffers
# that this stepping already holds.
set hold_ends [dict create]
foreach corner [lmap scene [sta::scenes] {$scene name}] {
  foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max 10 -group_path_count 1000000 -endpoint_path_count 1] {
    dict set hold_ends [get_full_name [get_property $path endpoint]] 1
  }
}
set_max_transition 65 [current_design]
with_output_to_variable limits {report_check_types -max_slew -violators}
set slow_nets [dict create]
foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $limits] {
  set objects [get_pins -quiet $pin]
  if {$objects eq ""} {
    set objects [get_ports -quiet $pin]
  }
  foreach net [get_nets -quiet -of_objects $objects] {
    dict set slow_nets [get_full_name $net] 1
  }
}
set cells 0
set cell_area 0.0
set hold_area 0.0
set hold_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[string match hold* [$inst getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + [master_area $master]}]
  }
}
puts [format "eco size: %d hold ends under 10 ps, %d nets over 65 ps, against %d cells (3%% is %d)" \
  [dict size $hold_ends] [dict size $slow_nets] $cells [expr {int(0.03 * $cells)}]]
puts [format "hold buffers: %d cells, %.1f um2, %.1f%% of cell area" $hold_cells $hold_area [expr {100.0 * $hold_area / $cell_area}]]
