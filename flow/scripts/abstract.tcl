source [file dirname [info script]]/load.tcl

read_kit
read_db $::env(IN)

# The view's constraints leave out the driving cells, which would otherwise be
# counted into every arc of the model.
set source [open $::env(SDC)]
set lines [split [read $source] "\n"]
close $source
set view_sdc [open $out/view.sdc w]
puts $view_sdc [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] "\n"]
close $view_sdc
set ::env(SDC) $out/view.sdc
read_constraints
set_wire_values

# The abstract blocks every layer up to the slice's top one, so the top crosses
# a slice on M7 alone.
write_abstract_lef -bloat_occupied_layers $out/$level.lef

# One corner per session, the slow one
estimate_parasitics -placement
write_timing_model -library_name ${level}_ss $out/${level}_ss.lib
