# The layout flow reads this file alone, with scan_en and test_mode free, so
# that shift paths get hold repair too. The sign-off modes set sdc_mode to
# func or shift first, and the block's timing views to views.
if {![info exists sdc_mode]} {
  set sdc_mode flow
}

# CLOCKS
if {$sdc_mode eq "shift"} {
  set core_period 10000
} else {
  set core_period 1111
}
set ring_period 10000

create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# MARGINS
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The memories have a typical view only, so their own delays carry 10%.
set memory_cells [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -cell_delay -early 0.90 $memory_cells
set_timing_derate -cell_delay -late 1.10 $memory_cells

# A gate on a clock built from plain logic gets a register's margins. The
# ICG cells carry their own checks.
set_clock_gating_check -setup 33 -hold 5

# ELECTRICAL
# A timing view leaves out the driving cell, which it would count into
# every arc.
if {$sdc_mode ne "views"} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]
set_max_transition 90 [current_design]

# TEST CONTROLS
# Function holds every clock gate's test enable and every scan mux at 0.
if {$sdc_mode in {func views}} {
  set_case_analysis 0 [get_ports {test_mode scan_en}]
}

# Shift holds both at 1, so every register shifts on every edge.
if {$sdc_mode eq "shift"} {
  set_case_analysis 1 [get_ports {test_mode scan_en}]
}

# PORT BUDGETS
# Every slice port is registered at both ends of the spine, and each side
# starts from half the period: the outside half holds the spine register,
# its wire to the pin and the skew between levels, the inside half the pin's
# wire to the boundary register. An input arrives no earlier than a spine
# flop's clock-to-output at FF. Shift gives every port the ring's budget.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]
if {$sdc_mode eq "shift"} {
  set core_budget 4500
  set core_earliest 0
} else {
  set core_budget 550
  set core_earliest 30
}
set ring_budget 4500

# DISPATCH
set dispatch_in [get_ports {disp_valid disp_lane* disp_first disp_last disp_hdr* disp_data*}]
set_input_delay {*}$core -max $core_budget $dispatch_in
set_input_delay {*}$core -min $core_earliest $dispatch_in
set_output_delay {*}$core -max $core_budget [get_ports disp_credit*]
set_output_delay {*}$core -min 0 [get_ports disp_credit*]

# ROWS
set row_out [get_ports {row_valid row_data* row_lane* row_end}]
set_output_delay {*}$core -max $core_budget $row_out
set_output_delay {*}$core -min 0 $row_out
set_input_delay {*}$core -max $core_budget [get_ports row_credit]
set_input_delay {*}$core -min $core_earliest [get_ports row_credit]

# CORE RESET AND TEST
# The core reset comes from a spine register, so it is timed like data.
set core_controls [get_ports {rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core -max $core_budget $core_controls
set_input_delay {*}$core -min $core_earliest $core_controls
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core -max $core_budget $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# RING
set ring_inputs [get_ports {ring_in_* ring_rst_n scan_in[4]}]
set_input_delay {*}$ring -max $ring_budget $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_* core_clk_req scan_out[4]}]
set_output_delay {*}$ring -max $ring_budget $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# CROSSINGS
# Ring accesses to core registers cross by a four-phase handshake on held
# data, with two-flop synchronizers on request and acknowledge. The bound
# keeps each held word's path shorter than the synchronizer's two cycles.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]

# Hold between the two clocks means nothing for held data and synchronizers.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# The mode holds for this reading alone, so a later file starts from flow.
unset sdc_mode
