source [file dirname [info script]]/load.tcl

read_kit
read_db $::env(IN)
read_constraints
set_wire_values

# The abstract blocks every layer up to the slice's top one, so the top crosses
# a slice on M7 alone.
write_abstract_lef -bloat_occupied_layers $out/$level.lef

# One corner per session. The view's constraints leave out the driving cell,
# which would otherwise be counted into every arc.
estimate_parasitics -placement
write_timing_model -library_name ${level}_ss $out/${level}_ss.lib
