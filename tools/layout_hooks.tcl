# LAYOUT HOOKS
# flow/scripts/load.tcl sources this file when it exists. Each proc replaces
# the plain OpenROAD step of the same name with laypnr's own command.

# Tracks in step with the rows, where make_tracks leaves them off the pins
proc align_tracks_to_rows {} {
  align_tracks
}

# laypnr's own evening-out of a standing tree, on the parasitics at hand,
# judged by skew, with -max_skew as the bound it aims at.
proc even_out_clock_tree {max_skew} {
  repair_clock_tree -max_skew $max_skew -judge_by skew
}

# laypnr's repair on extracted parasitics routes the touched nets again,
# extracts anew and undoes a round that made things worse. For slew alone,
# setup repair only notes its moves and hold is left.
proc repair_on_extraction {args} {
  set slew_only [expr {"-slew_only" in $args}]
  set options [lsearch -all -inline -not $args -slew_only]
  set_extraction_rules_file [lindex [dict get $options -extract_args] end]
  if {$slew_only} {
    repair_routed_timing -skip_hold -skip_layers -repair_args {-note_only} {*}$options
  } else {
    repair_routed_timing {*}$options
  }
}
