source [file dirname [info script]]/load.tcl

load_stage $::env(IN)

# GATES
# The flow stops here on an untimed endpoint, an illegal macro or a loose
# supply pin; constraints that name nothing already stopped it on reading.
macro_check $macro_orientations
supply_check
timing_check 1

# PLACEMENT
if {$timing_driven} {
  global_placement -timing_driven -density $place_density
} else {
  global_placement -density $place_density
}

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_utilization

save_stage 4_global_place
