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
set extraction_options [list -ext_model_file $platform/rcx_patterns.rules]
extract_parasitics -for_timing {*}$extraction_options
report_stage
