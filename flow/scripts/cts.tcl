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
