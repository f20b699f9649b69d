source [file dirname [info script]]/load.tcl

set ::clock_tree_built 1
load_stage $::env(IN) {SS FF}
set_propagated_clock [all_clocks]

# LAYERS
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# ROUTE
# The tree stage's own global route, on which it evens the tree out, leaves
# its congestion markers in the database, and the congestion report would
# repeat them as this route's: on one build of T12 it held one such marker
# where this route stored none. They are taken off first.
set stale [[ord::get_db_block] findMarkerCategory "Global route"]
if {$stale ne "NULL"} {
  puts "congestion: [llength [$stale getAllMarkers]] markers of the tree stage's route taken off"
  odb::dbMarkerCategory_destroy $stale
}
file delete -force $out/congestion.rpt
global_route -congestion_report_file $out/congestion.rpt
report_overflow

# TIMING ON GLOBAL ROUTES
# Hold is repaired only where it misses the margin: the tree stage already
# padded the ends that met it narrowly.
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin -case_ports
repair_timing -setup -setup_margin $setup_margin {*}$setup_repair_options
repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_cell_moves
detailed_placement
check_placement -verbose

# The repairs touched few nets, and a full route of the slice takes seconds,
# where the incremental one left congestion at the macro pins.
file delete -force $out/congestion.rpt
global_route -congestion_report_file $out/congestion.rpt
report_overflow

estimate_parasitics -global_routing
report_stage
save_stage 8_global_route
write_guides $out/8_global_route.guide
