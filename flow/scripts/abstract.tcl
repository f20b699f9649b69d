source [file dirname [info script]]/load.tcl

# One corner per session: with several loaded, every view would get the slow
# corner's clock-to-output. The constraints are the views mode, which leaves
# out the driving cells that would be counted into every arc.
set corner $::env(CORNER)
read_kit $corner
read_db $::env(IN)
set ::clock_tree_built 1
read_constraints
set_wire_values
set_propagated_clock [all_clocks]
# The parasitics are those that the finished stage extracted from the same
# database.
extract_routed [file rootname $::env(IN)].spef

# The abstract blocks every layer up to the slice's top one, so the top crosses
# a slice on M7 alone.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
}

set view ${level}_[string tolower $corner]
write_timing_model -library_name $view $out/$view.lib
puts "view: $out/$view.lib"
