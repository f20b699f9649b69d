source [file dirname [info script]]/load.tcl

# CLOSING SESSIONS
# Sign-off times each corner and each mode in a session of its own. Two of
# its readings differ in the stages' sessions, which hold both corners and
# several modes, so each routed stage ends with two sessions of its own that
# read as sign-off reads:
#
# CLOSE=slew: SS alone, in the flow's own mode alone, whose test controls
# are free. Sign-off gives the test controls' nets their transition in every
# mode, though its modes hold them constant; in a session of several modes
# the router takes them as constant in all of them and sees no transition
# there. On the slice B0 of R20 it read 23.96 ps at twelve clock gates' SE
# pins where sign-off read 66.14 ps, and 66.21 ps in this session.
#
# CLOSE=hold: FF alone, in sign-off's modes. The port budgets count from the
# register nearest the mean clock arrival at every corner of the session
# (at_mean_arrival), on the parasitics that the session has when it reads
# the constraints: at FF alone and on extracted wires that is the register
# that sign-off takes, and another one at SS and FF together or before the
# wires are read. On the slice B0 of R20 the ECO's session read an input's
# hold in the shift mode at +2.6 ps where sign-off read +0.21 ps.
#
# Each session extracts its database anew and reads the constraints after
# the parasitics, as sign-off does, then repairs what it reads with the
# stage's margins (REVISION B0: the ECO's, with the tree frozen), routes the
# touched nets again and saves the stage under STAGE. Environment: LEVEL,
# OUT, IN, SDC (the revision's flow-mode file), CLOSE, STAGE, REVISION (A0 or
# B0) and the top's BLOCK_LEF and BLOCK_LIB.
set ::clock_tree_built 1
set close $::env(CLOSE)
set revision $::env(REVISION)
set suffix [expr {$revision eq "B0" ? "_b0" : ""}]
if {$revision eq "B0"} {
  source $flow_dir/settings/eco.tcl
  set slew_margin $eco_slew_margin
  set hold_margin_here $eco_hold_margin
  set hold_options [list -hold_missed_only -max_buffer_percent $hold_buffer_percent -skip_cell_moves]
} else {
  set slew_margin $repair_slew_margin
  set hold_margin_here $hold_margin
  set hold_options $routed_hold_options
}

set corner [dict get {slew SS hold FF} $close]
read_kit $corner
read_db $::env(IN)
set_wire_values
set_cell_limits
set block [ord::get_db_block]
extract_routed
set filled [expr {[llength [insts_of $fill_cells]] > 0}]
if {$filled} {
  remove_fillers
}
switch -- $close {
  slew {
    read_constraints
  }
  hold {
    set first 1
    foreach mode $signoff_modes {
      set_mode $mode
      set file [expr {$mode eq "flow" ? "$level$suffix.sdc" : "$level${suffix}_$mode.sdc"}]
      read_constraints [file join [file dirname $::env(SDC)] $file] $mode
      set_propagated_clock [all_clocks]
      if {$first} {
        set first 0
        continue
      }
      define_scene ff_$mode -mode $mode -liberty [dict get $::corner_libraries FF]
    }
    set_mode [lindex $signoff_modes 0]
  }
}
set_propagated_clock [all_clocks]
set_routing_layers -signal $routing_layers -clock $clock_routing_layers

# B0 keeps the tree as A0 left it.
if {$revision eq "B0"} {
  freeze_clock_tree
}

puts "closing session $close:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# The hold session sees FF alone, so it may only add cells: every cell that
# stands when it starts is held at its size. A smaller driver that FF reads
# as within the limits can break the slew limit at SS, and -skip_size_down
# does not stop the sizes that hold repair takes to slow a path. On slice
# S10's first B0 build the session took four buffers down from BUFx5 or
# BUFx3 to BUFx2, one of them the driver of two register files'
# raddr_in[5], where sign-off then read 122.8 ps against 65. Held so, the
# same session met the same hold slack (+2.6 ps) with 67 buffers and no
# resizes, in place of 34 buffers and 36 resizes.
set held {}
if {$close eq "hold"} {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst isDoNotTouch] || [$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    $inst setDoNotTouch 1
    lappend held $inst
  }
  puts "held at their sizes: [llength $held] cells"
}
set covers [cover_macro_pins]
set design_options [list -slew_margin $slew_margin -cap_margin $repair_cap_margin -case_ports]
foreach round {1 2 3} {
  if {$close eq "slew"} {
    set clock_options [expr {$revision eq "A0" ? [list -clock_slew [list $clock_slew_limit $clock_slew_buffer]] : {}}]
    set changed [repair_on_extraction -slew_only -design_args $design_options {*}$clock_options]
  } else {
    set changed [repair_on_extraction -setup_margin -1e9 -hold_margin $hold_margin_here \
      -design_args $design_options -hold_args $hold_options]
  }
  if {$changed == 0} {
    break
  }
}
remove_covers $covers
foreach inst $held {
  $inst setDoNotTouch 0
}

if {$filled} {
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  supply_check
}
detailed_route -check_only -output_drc $out/drc_$close.rpt
set violations 0
if {[file exists $out/drc_$close.rpt]} {
  set report [open $out/drc_$close.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
puts "violations: $violations after the closing session ($close)"
if {$violations > 0} {
  error "the closing session left $violations routing violations"
}
save_stage $::env(STAGE)
file rename -force [extract_routed] $out/$::env(STAGE).spef
report_check_types -max_slew -violators -digits 1 > $out/slew_$close.rpt
report_stage
