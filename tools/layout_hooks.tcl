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

# laypnr's estimates foretell its extraction from the rules file. Without it
# they ignore set_wire_rc -clock and take capacitance worked out from the
# LEF's layers: on a global route of T11 they read the clock at the top's
# registers 40 ps later than sign-off on average (58.7 ps at worst, SS), and
# with the rules 9.7 ps earlier (22.6 ps at worst) (R20). -flow keeps the
# rules when the platform's setRC.tcl is sourced again.
proc estimate_from_rules {rules} {
  set_extraction_rules_file -flow $rules
}

# laypnr's own extraction, handed to its timer at once. No layout stage reads
# it since layouts S8 and T12; scripts/correlate_parasitics.tcl compares it
# with sign-off's.
proc extract_with_router {} {
  global platform
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
}
