source [file dirname [info script]]/load.tcl

set ::clock_tree_built 1
load_stage $::env(IN) {SS FF}
set_propagated_clock [all_clocks]
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
read_guides [file rootname $::env(IN)].guide

# PIN EDGE COVERS
set covers [cover_macro_pins]

# ROUTE
detailed_route -output_drc $out/route_drc.rpt -verbose 1

# TIMING ON EXTRACTED WIRES
# Extracted wires show a few slews over the limit that the estimates missed,
# and hold at FF within the margin: each round repairs, routes the touched
# nets again and extracts anew.
# Where the settings give routed_hold_options, the round's hold repair takes
# them. With the round's default, a round that found any end under the
# margin also padded ends that met it narrowly: on layout T10 the top's round
# found 14 ends under 5 ps at FF and added 1,936 hold buffers.
set extraction_options [list -ext_model_file $platform/rcx_patterns.rules]
set design_options [list -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin -case_ports]
set hold_options [expr {[info exists routed_hold_options] ? [list -hold_args $routed_hold_options] : {}}]
repair_on_extraction -setup_margin $setup_margin -hold_margin $hold_margin \
  -design_args $design_options -extract_args $extraction_options {*}$hold_options

# SLEW IN OTHER MODES
# Past their first buffers the test controls' nets are constant in both
# sign-off modes and show no slew there, though sign-off checks it. The modes
# listed here set them free, and a last repair reads them for slew alone,
# since such a mode times scan_en as data, which sign-off never does.
if {[info exists slew_repair_modes]} {
  read_modes {SS FF} $slew_repair_modes
  set_propagated_clock [all_clocks]
  repair_on_extraction -slew_only -design_args $design_options -extract_args $extraction_options
}
remove_covers $covers

# CHECK
detailed_route -check_only -output_drc $out/drc.rpt
set violations 0
if {[file exists $out/drc.rpt]} {
  set report [open $out/drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
puts "violations: $violations after detailed routing"

# Extraction drops the router's patches, so the stage is saved first.
save_stage 9_detail_route
extract_parasitics -for_timing {*}$extraction_options
report_stage
if {$violations > 0} {
  error "detailed routing left $violations violations"
}
