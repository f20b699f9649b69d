source [file dirname [info script]]/load.tcl

load_stage $::env(IN)
timing_check

# PORT BUFFERS
# Each port that switches must meet a buffer, an inverter or a register
# first. Where synthesis left a port on other logic, a buffer goes next to
# its pin and is kept through the later repairs.
set block [ord::get_db_block]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in {clk ring_clk}} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|INV|SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      set logic 1
    }
  }
  if {$logic} {
    lassign [$bterm getFirstPinLocation] -> x y
    set buffer [insert_buffer -buffer_cell $port_buffer_cell -net [get_nets -of_objects [get_ports [$bterm getName]]] \
      -location [list [um $x] [um $y]] -buffer_name port_buffer -net_name port_net]
    set_dont_touch $buffer
    incr port_buffers
  }
}
puts "port buffers: $port_buffers added"

# REPAIR
# The scan enable reaches every flop; repair builds its buffer tree together
# with the slew and load fixes of the functional nets. This is the last repair
# that sees the test controls' nets, which the later stages time as constants,
# so it keeps the same margin as those.
estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
set scan_enable [get_nets -of_objects [get_ports scan_en]]
puts "scan enable: [llength [get_pins -of_objects $scan_enable -filter direction==input]] loads on the port net"

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

# TIMING AT SS
estimate_parasitics -placement
set report $out/timing.rpt
check_setup -verbose -unconstrained_endpoints > $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 >> $report
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -max -digits 3 >> $report
report_tns -digits 3 >> $report

# Cursor loops, each reported by name
report_named_paths $report

report_utilization
report_design_area

save_stage 6_detail_place
