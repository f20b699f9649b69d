source [file dirname [info script]]/load.tcl

load_stage $::env(IN) {SS FF}

# BLOCK CLOCK GATES
# A hardened block's clock gate goes right beside the block's clock pin, so
# the gated net into the block is short and its delay is the same for every
# block. Legalization then finds it a site next to that spot.
set block [ord::get_db_block]
set moved 0
foreach inst [insts_of $block_masters] {
  set iterm [$inst findITerm clk]
  set driver [driver_of [$iterm getNet]]
  if {$driver eq "" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    error "the clock of [$inst getName] comes through no clock gate"
  }
  set gate [$driver getInst]
  lassign [$iterm getAvgXY] -> x y
  set height [[$gate getMaster] getHeight]
  set y [expr {[[$inst getBBox] yMin] >= $y ? $y - 2 * $height : $y + $height}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  puts "clock gate [$gate getName] beside [$inst getName]/clk"
  incr moved
}
if {$moved > 0} {
  detailed_placement
}

# TREE
# Every clock net, those behind the clock gates too, is built well inside the
# tighter transition limit of the later stepping, because its changes may not
# touch the tree. The memories stay on the tree: hung on the nearest register
# leaf after it, they were clocked later and needed twice the hold buffers.
set_max_transition $cts_max_slew -clock_path [all_clocks]
set rules [expr {[info exists cts_wide_nets] ? [list -apply_ndr $cts_wide_nets] : {}}]
clock_tree_synthesis -max_slew $cts_max_slew -max_skew $cts_max_skew -buf_list $cts_buffers {*}$rules

# BLOCK CLOCK DELAY
# The tree reaches a hardened block's clock pin early by the block's latest
# insertion from its timing view, but the block's registers that exchange
# data with the top lie at the early end of its own tree. Where the settings
# ask for it, buffers go between the tree and each block's clock gate, one at
# a time, until the gate's clock at SS comes later by the given time to
# within half the last buffer's delay.
set block_delay_cells {}
if {[info exists block_clock_delay] && $block_clock_delay > 0} {
  estimate_parasitics -placement
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [lsort [insts_of $block_masters]] {
    set gate [[driver_of [[$inst findITerm clk] getNet]] getInst]
    set pin [get_pins [$gate getName]/CLK]
    set start [get_property $pin arrival_max_rise]
    lassign [$gate getLocation] x y
    set count 0
    set delay 0.0
    set step 0.0
    while {$block_clock_delay - $delay > $step / 2.0} {
      if {$count == $block_clock_delay_cells} {
        error "[$inst getName]: $count cells delay its clock by [format %.1f $delay] ps, short of $block_clock_delay ps"
      }
      insert_buffer -buffer_cell $block_clock_delay_buffer -load_pins $pin \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clock_delay_[incr count] -net_name clock_delay_net
      lappend block_delay_cells [[[driver_of [[$gate findITerm CLK] getNet]] getInst] getName]
      estimate_parasitics -placement
      set step [expr {[get_property $pin arrival_max_rise] - $start - $delay}]
      set delay [expr {$delay + $step}]
    }
    puts [format "block clock delay: %s later by %.1f ps at SS through %d cells" [$inst getName] $delay $count]
  }
}

# TIMING AFTER THE TREE
# Port budgets follow the tree's mean arrival, so the constraints are read
# again now that it is built.
set ::clock_tree_built 1
read_modes {SS FF}
set_propagated_clock [all_clocks]

# TREE ON GLOBAL ROUTES
# The tree is balanced on the placement's wire estimate, which routing does
# not bear out everywhere. On layout T10 the top's gated sub-trees along the
# spine and in the descriptor queue came 40 to 70 ps after the dispatcher's
# and the query table's once routed, and a first global route of the tree's
# stage showed the same order. Where the settings ask for it, the tree is
# evened out on a global route's wires (even_out_clock_tree, load.tcl), then
# legalized, and the port budgets, which follow the tree, are read again.
#
# The blocks' clock gates, the cells that delay them and every cell below
# them stay as built: the gates were balanced against the blocks' timing
# views and the block clock delay above, and the scan chains' lockup latches
# below each block's gate against the block's insertion. Evened out with the
# rest on T11's first build, those latches came 38 ps later, and a latch
# launching into slice 3's first scan register set the flat skew's setup
# side to 105.46 ps.
proc clock_cells_below {net} {
  set cells {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      continue
    }
    lappend cells [$inst getName]
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
        lappend cells {*}[clock_cells_below [$output getNet]]
      }
    }
  }
  return $cells
}

# Each clock gate but the blocks' (KEPT), with the mean arrival at SS over
# the registers below it, on the wires estimated at the time.
proc gated_branches {kept} {
  set branches {}
  foreach gate [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]] || [lsearch -exact $kept [$gate getName]] >= 0} {
      continue
    }
    set sinks {}
    foreach cell [clock_cells_below [[$gate findITerm GCLK] getNet]] {
      set inst [[ord::get_db_block] findInst $cell]
      set clock [$inst findITerm CLK]
      if {$clock ne "NULL" && ![string match BUF* [[$inst getMaster] getName]]} {
        lappend sinks [get_property [get_pins $cell/CLK] arrival_max_rise]
      }
    }
    if {[llength $sinks] > 0} {
      lappend branches [list $gate [expr {[tcl::mathop::+ {*}$sinks] / [llength $sinks]}]]
    }
  }
  return $branches
}

# A gate whose registers, on the global route's wires, come later than the
# middle of all gated branches by more than cts_gate_lead ps takes its clock
# from one level higher in the tree: from the net that feeds the buffer that
# fed it. The branches are measured again after each round of such moves, up
# to cts_gate_lead_rounds rounds. The blocks' branches (KEPT) stay as built.
proc feed_late_gates_earlier {kept} {
  global cts_gate_lead cts_gate_lead_rounds
  if {![info exists cts_gate_lead]} {
    return
  }
  for {set round 1} {$round <= $cts_gate_lead_rounds} {incr round} {
    global_route
    estimate_parasitics -global_routing
    set branches [gated_branches $kept]
    set means [lsort -real [lmap branch $branches {lindex $branch 1}]]
    set middle [lindex $means [expr {[llength $means] / 2}]]
    set moved 0
    foreach branch $branches {
      lassign $branch gate mean
      if {$mean - $middle <= $cts_gate_lead} {
        continue
      }
      set clock [$gate findITerm CLK]
      set driver [driver_of [$clock getNet]]
      if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      set upper [[[$driver getInst] findITerm A] getNet]
      $clock disconnect
      $clock connect $upper
      puts [format "late gate, round %d: %s, registers at %.1f ps against the middle %.1f, fed ahead of %s" \
        $round [$gate getName] $mean $middle [[$driver getInst] getName]]
      incr moved
    }
    if {$moved == 0} {
      break
    }
  }
  global_route
  estimate_parasitics -global_routing
  foreach branch [gated_branches $kept] {
    lassign $branch gate mean
    puts [format "gated branch %s: registers at %.1f ps" [$gate getName] $mean]
  }
}

if {[info exists cts_route_balance] && $cts_route_balance} {
  set_routing_layers -signal $routing_layers -clock $clock_routing_layers
  foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
  }
  global_route
  estimate_parasitics -global_routing
  report_clock_insertion
  set kept {}
  foreach inst [insts_of $block_masters] {
    set gate [[driver_of [[$inst findITerm clk] getNet]] getInst]
    lappend kept [$gate getName] {*}[clock_cells_below [[$gate findITerm GCLK] getNet]]
    set driver [driver_of [[$gate findITerm CLK] getNet]]
    while {$driver ne "" && [lsearch -exact $block_delay_cells [[$driver getInst] getName]] >= 0} {
      lappend kept [[$driver getInst] getName]
      set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
    }
  }
  set kept [lsort -unique $kept]
  puts "tree on global routes: [llength $kept] cells of the blocks' gated branches kept as built"
  set_dont_touch [get_cells $kept]
  even_out_clock_tree $cts_max_skew
  unset_dont_touch [get_cells $kept]
  detailed_placement
  feed_late_gates_earlier $kept
  read_modes {SS FF}
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement
report_clock_insertion
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR
# The base margins: transition to 90 ps with some margin kept, setup at SS
# and hold at both corners with a few ps in hand. Setup repair moves no
# cells, so the tree stays as built. The test controls are constant in both
# modes, and their nets are repaired all the same, since their slew counts.
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin -case_ports
repair_timing -setup -setup_margin $setup_margin {*}$setup_repair_options
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -skip_cell_moves

# LEGALIZATION
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage
save_stage 7_cts
