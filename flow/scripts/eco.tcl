source [file dirname [info script]]/load.tcl
source $flow_dir/settings/eco.tcl

# B0 CONSTRAINTS
# The routed A0 database under the B0 constraints of sign-off's modes, each
# at both corners. As in A0, the modes read for slew alone come in only for
# the last repair, since they time the test controls as data.
set ::clock_tree_built 1
read_kit {SS FF}
read_db $::env(IN)

proc read_b0_modes {modes} {
  global level
  set first [expr {[llength [sta::scenes]] == 2}]
  foreach mode $modes {
    set_mode $mode
    set file [expr {$mode eq "flow" ? "${level}_b0.sdc" : "${level}_b0_$mode.sdc"}]
    read_constraints [file join [file dirname $::env(SDC)] $file] $mode
    if {$first} {
      set first 0
      continue
    }
    foreach corner {SS FF} {
      define_scene [string tolower $corner]_$mode -mode $mode -liberty [dict get $::corner_libraries $corner]
    }
  }
  set_propagated_clock [all_clocks]
}

set modes $signoff_modes
read_b0_modes $modes
set_mode [lindex $modes 0]
set_wire_values
set_cell_limits

# FROZEN
# Logic, macros, pins, outline and the clock tree stay as A0 left them: the
# tree's cells, nets and sinks are untouchable, and every cell of A0 is
# locked while the new and resized ones are legalized.
set block [ord::get_db_block]
set clock_cells [freeze_clock_tree]

# The changes are made on A0's parasitics, which the finished stage
# extracted from the same database as sign-off does.
extract_routed [file rootname $::env(IN)].spef
puts "before the change:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -violators -digits 1 > $out/slew_before.rpt

remove_fillers
global_route -start_incremental
set start [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
    continue
  }
  dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
# The tree's cells and sinks are locked before any change: on T9 a buffer
# inserted beside a scan driver pushed a leaf clock buffer 0.108 um aside,
# and on the first top ECO with frozen sinks two registers moved.
foreach name [lsort -unique $clock_cells] {
  [$block findInst $name] setPlacementStatus LOCKED
}

# SLOW NETS
# Most of B0's slew misses lie on nets of scan flops, whose chain wire to the
# next flop's SI adds to their logic loads. Each slow net's driver first
# takes the next size of its own flavour, twice at most; a net that is still
# slow after that gets a buffer: a scan net one beside its driver for the SI
# alone, which also pads the shift path for hold, any other net one from
# repair_design below. Each way changes one cell a net, while the limit is
# held lower by the ECO's margin. Cells of the clock tree are left alone.
proc next_size {cell} {
  if {![regexp {_ASAP7_75t_(\w+)$} [get_name $cell] -> flavour]} {
    return ""
  }
  set area [get_property $cell area]
  set best ""
  foreach other [sta::find_equiv_cells $cell] {
    set name [get_name $other]
    if {![string match *_ASAP7_75t_$flavour $name] || [string match CK* $name] || [get_property $other dont_use]} {
      continue
    }
    set other_area [get_property $other area]
    if {$other_area > $area && ($best eq "" || $other_area < [get_property $best area])} {
      set best $other
    }
  }
  return $best
}

proc slow_nets {} {
  global modes
  set text ""
  foreach mode $modes {
    set_mode $mode
    with_output_to_variable mode_text {report_check_types -max_slew -violators -digits 1}
    append text $mode_text
  }
  set_mode [lindex $modes 0]
  set nets [dict create]
  foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $text] {
    set object [get_pins -quiet $pin]
    if {$object eq ""} {
      set object [get_ports -quiet $pin]
    }
    dict set nets [get_full_name [get_nets -of_objects $object]] 1
  }
  return [dict keys $nets]
}

proc mend_slow_nets {scan_buffer buffer_scan} {
  set block [ord::get_db_block]
  set buffered 0
  set resized 0
  foreach name [slow_nets] {
    set net [$block findNet $name]
    set driver ""
    set scan_pin ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[[$iterm getMTerm] getName] eq "SI" && [llength [$net getITerms]] > 2} {
        set scan_pin [$iterm getName]
        set scan_load [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      continue
    }
    if {$buffer_scan} {
      if {$scan_pin ne ""} {
        lassign [$driver getLocation] x y
        set dbu [$block getDbUnitsPerMicron]
        # The loading register is a frozen clock sink, which insert_buffer
        # refuses. Its SI pin alone moves to the new net.
        $scan_load setDoNotTouch 0
        insert_buffer -buffer_cell $scan_buffer -load_pins [get_pins $scan_pin] \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name eco_scan -net_name eco_scan
        $scan_load setDoNotTouch 1
        incr buffered
      }
      continue
    }
    if {[$driver isDoNotTouch]} {
      continue
    }
    set inst [get_cells [$driver getName]]
    set bigger [next_size [get_lib_cells -of_objects $inst]]
    if {$bigger ne ""} {
      replace_cell $inst $bigger
      incr resized
    }
  }
  return "$buffered scan branches buffered, $resized drivers resized"
}

set eco_limit [expr {65.0 * (1.0 - $eco_slew_margin / 100.0)}]
foreach mode $modes {
  set_mode $mode
  set_max_transition $eco_limit [current_design]
}
foreach pass {1 2 3} {
  puts "slow nets, pass $pass: [mend_slow_nets $eco_scan_buffer [expr {$pass == 3}]]"
}
foreach mode $modes {
  set_mode $mode
  set_max_transition 65 [current_design]
}
set_mode [lindex $modes 0]

# REPAIR
# What slew the drivers' sizes left goes to buffers, then hold is repaired
# under the 10 ps uncertainty with the base margin on top. Setup repair runs
# only where those buffers cost a path its slack, and only sizes and buffers.
foreach mode $modes {
  set_mode $mode
  repair_design -slew_margin $eco_slew_margin -cap_margin $repair_cap_margin -case_ports
}
set_mode [lindex $modes 0]
repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only -max_buffer_percent $hold_buffer_percent -skip_cell_moves
if {[sta::worst_slack -max] < 0} {
  repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_gate_cloning -skip_pin_swap \
    -skip_remap -skip_last_gasp
}
# A0's cells that kept their size stay where they are, so that only new and
# resized cells are legalized.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name] && [lindex [dict get $start $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
check_placement -verbose

# CHANGED CELLS
# New and resized cells are counted, and their nets lose their wires so that
# the router lays them again. A0's cells go back to their plain status.
set added 0
set resized 0
set moved 0
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock] || [$inst isFixed] && ![dict exists $start $name]} {
    continue
  }
  if {![dict exists $start $name]} {
    incr added
  } else {
    lassign [dict get $start $name] master x y
    $inst setPlacementStatus PLACED
    set location [$inst getLocation]
    if {$master ne [[$inst getMaster] getName]} {
      incr resized
    } elseif {$location eq [list $x $y]} {
      continue
    } else {
      incr moved
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
unroute_touched [dict values $touched]
puts "eco cells: $added added, $resized resized, $moved moved; [dict size $touched] nets routed again"

# WIDE NETS
if {[llength $eco_wide_nets] > 0} {
  create_ndr -name eco_wide -width $eco_wide_width -spacing $eco_wide_spacing
  set rule [$block findNonDefaultRule eco_wide]
  foreach name $eco_wide_nets {
    set net [$block findNet $name]
    $net setNonDefaultRule $rule
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "wide nets: [llength $eco_wide_nets] routed again at $eco_wide_width"
}

# ROUTE
set held [hold_clock_wires]
global_route -end_incremental
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set covers [cover_macro_pins]
detailed_route -output_drc $out/route_drc.rpt -verbose 1
release_clock_wires $held

# ON EXTRACTED WIRES
# The nets routed anew are extracted as sign-off extracts them. A round then
# mends what they show: slew over the ECO's limit, and hold ends under the
# ECO's margin, alone. Every cell that it leaves as it was stays where it is,
# and up to three more rounds take what the one before left. A last round
# reads slew alone in the modes for slew too.
extract_routed
set design_options [list -slew_margin $eco_slew_margin -cap_margin $repair_cap_margin -case_ports]
set eco_hold_options [list -hold_missed_only -max_buffer_percent $hold_buffer_percent -skip_cell_moves]
set eco_setup_options {-skip_cell_moves -skip_gate_cloning -skip_pin_swap -skip_remap -skip_last_gasp}
foreach round {1 2 3 4} {
  puts "routed round $round:"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  set changed [repair_on_extraction -setup_margin 0 -hold_margin $eco_hold_margin \
    -design_args $design_options -hold_args $eco_hold_options -setup_args $eco_setup_options]
  if {$changed == 0} {
    break
  }
}
if {[info exists slew_repair_modes]} {
  read_b0_modes $slew_repair_modes
  lappend modes {*}$slew_repair_modes
  set_mode [lindex $modes 0]
  extract_routed $out/extract.spef
  repair_on_extraction -slew_only -design_args $design_options
}
remove_covers $covers

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose
supply_check

detailed_route -check_only -output_drc $out/drc.rpt
set violations 0
if {[file exists $out/drc.rpt]} {
  set report [open $out/drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
puts "violations: $violations after the change"
if {$violations > 0} {
  error "the change left $violations routing violations"
}
# The closing sessions (flow/scripts/close.tcl) read this database and save
# the stage as 11_eco.
save_stage 11_change

# TIMING ON EXTRACTED WIRES
file rename -force [extract_routed] $out/11_change.spef
report_check_types -max_slew -violators -digits 1 > $out/slew_after.rpt
report_stage
