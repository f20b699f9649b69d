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
# and hold at FF within the margin: a round repairs them on the parasitics
# that sign-off's extractor gives, routes the touched nets again and extracts
# anew, and up to three more rounds take what the one before left. Hold repair
# takes routed_hold_options: with the router's own round, a round that found
# any end under the margin also padded ends that met it narrowly (on layout
# T10 the top's round found 14 ends under 5 ps at FF and added 1,936 hold
# buffers; on S7 the slice's found 8 and added 1,023).
extract_routed
set design_options [list -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin -case_ports]
foreach round {1 2 3 4} {
  puts "routed round $round:"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  set changed [repair_on_extraction -setup_margin $setup_margin -hold_margin $hold_margin \
    -design_args $design_options -hold_args $routed_hold_options -setup_args $setup_repair_options]
  if {$changed == 0} {
    break
  }
}

# SLEW IN OTHER MODES
# Past their first buffers the test controls' nets are constant in both
# sign-off modes and show no slew there, though sign-off checks it. The modes
# listed here set them free, and a last repair reads them for slew alone,
# since such a mode times scan_en as data, which sign-off never does.
if {[info exists slew_repair_modes]} {
  read_modes {SS FF} $slew_repair_modes
  set_propagated_clock [all_clocks]
  extract_routed $out/extract.spef
  repair_on_extraction -slew_only -design_args $design_options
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

# The closing sessions (flow/scripts/close.tcl) read this database and save
# the stage as 9_detail_route.
save_stage 9_route
report_stage
if {$violations > 0} {
  error "detailed routing left $violations violations"
}
