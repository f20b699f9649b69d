# PARASITICS CORRELATION
# Times one database at one corner on one reading of its wires and writes, to
# RESULT, the clock arrival at every register clock pin (late at SS, early at
# FF), setup and hold slack at every timed end, and the largest slew on every
# net, over its driver's and its loads' pins. scripts/correlate_parasitics.py
# compares two such files.
# READING is one of:
#   signoff   sign-off's SPEF (parasitics/CORNER.spef of its run folder) on the
#             routed DEF, timed in OpenROAD itself as sign-off times it
#   spef      the flow's own SPEF (build/LEVEL/layout/final.spef), timed by the
#             router as its routed stages and the ECO time it
#   router    the router's own extraction, which the routed stages read up to
#             layout S7 and T11
#   estimate  the estimate from a global route made anew on the database, as
#             the tree stage and the global-route stage read wires
# Environment: LEVEL, OUT, SDC (the func mode's), CORNER, READING, RESULT, IN
# (the database) or, for READING signoff, DEF, SPEF for READING spef and
# signoff (and the top's BLOCK_LEF and BLOCK_LIB).
source [file join [file dirname [info script]] .. flow scripts load.tcl]
set ::clock_tree_built 1
set corner $::env(CORNER)
set reading $::env(READING)

# The sign-off reading runs in OpenROAD itself (openroad), whose timer is the
# one that sign-off runs, on the routed DEF and sign-off's SPEF, one corner a
# session, with the constraints read after the SPEF, as sign-off reads them.
# The SPEF names its own hierarchy divider, which the timer takes while it
# reads the file.
proc read_spef_with_divider {spef} {
  set handle [open $spef]
  set divider /
  while {[gets $handle line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      break
    }
  }
  close $handle
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /
}

if {$reading eq "signoff"} {
  read_kit $corner
  read_def $::env(DEF)
  read_spef_with_divider $::env(SPEF)
  read_constraints
  set_propagated_clock [all_clocks]
} elseif {$reading eq "spef"} {
  # The flow's closing sessions read their constraints after the parasitics
  # too (flow/scripts/close.tcl).
  read_kit $corner
  read_db $::env(IN)
  set_wire_values
  extract_routed $::env(SPEF)
  read_constraints
  set_propagated_clock [all_clocks]
} else {
  load_stage $::env(IN) $corner
  set_propagated_clock [all_clocks]
}

switch -- $reading {
  signoff {}
  spef {}
  router {
    extract_with_router
  }
  estimate {
    set_routing_layers -signal $routing_layers -clock $clock_routing_layers
    foreach {layers adjustment} $route_adjustments {
      set_global_routing_layer_adjustment $layers $adjustment
    }
    global_route
    estimate_parasitics -global_routing
  }
  default {
    error "READING is $reading, not signoff, spef, router or estimate"
  }
}

set clock_pins [all_registers -clock_pins]
set data_pins [concat [all_registers -data_pins] [get_ports -filter "direction == output"]]
if {[llength $clock_pins] == 0 || [llength $data_pins] == 0} {
  error "correlation: no registers in $::env(IN)"
}
set result [open $::env(RESULT) w]
set early [expr {$corner eq "FF"}]
foreach pin $clock_pins {
  set arrival [get_property $pin [expr {$early ? "arrival_min_rise" : "arrival_max_rise"}]]
  puts $result "clock\t[get_full_name $pin]\t$arrival"
}
foreach pin $data_pins {
  puts $result "hold\t[get_full_name $pin]\t[get_property $pin slack_min]"
  puts $result "setup\t[get_full_name $pin]\t[get_property $pin slack_max]"
}
# Nets that the mode holds at a constant value (the test controls past their
# case analysis) are named, since one timer gives them a transition and the
# other none.
set worst [dict create]
set constant [dict create]
foreach inst [get_cells *] {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] eq "output" && [sta::pin_sim_logic_value $pin] in {0 1}} {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        dict set constant [get_full_name $net] 1
      }
    }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set name [get_full_name $net]
    if {![dict exists $worst $name] || $slew > [dict get $worst $name]} {
      dict set worst $name $slew
    }
  }
}
dict for {net slew} $worst {
  puts $result "slew\t$net\t$slew"
}
foreach net [dict keys $constant] {
  puts $result "constant\t$net\t0"
}
close $result
puts "correlation: $reading reading at $corner, [llength $clock_pins] register clock pins, [llength $data_pins] ends, [dict size $worst] nets, written to $::env(RESULT)"
