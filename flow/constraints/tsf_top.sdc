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
set memory_cells [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64}]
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
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]
if {$sdc_mode eq "shift"} {
  set input_budget 4500
  set output_budget 4500
  set test_budget 4500
} else {
  set input_budget 500
  set output_budget 445
  set test_budget 550
}
set ring_budget 4500

# AXI INPUT
set axi_in [get_ports {s_axis_tvalid s_axis_tdata* s_axis_tlast}]
set_input_delay {*}$core -max $input_budget $axi_in
set_input_delay {*}$core -min 0 $axi_in
set_output_delay {*}$core -max $input_budget [get_ports s_axis_tready]
set_output_delay {*}$core -min 0 [get_ports s_axis_tready]

# AXI OUTPUT
set axi_out [get_ports {m_axis_tvalid m_axis_tdata* m_axis_tkeep* m_axis_tuser* m_axis_tlast}]
set_output_delay {*}$core -max $output_budget $axi_out
set_output_delay {*}$core -min 0 $axi_out
set_input_delay {*}$core -max $output_budget [get_ports m_axis_tready]
set_input_delay {*}$core -min 0 [get_ports m_axis_tready]

# RING
set ring_inputs [get_ports {ring_in_* scan_in[4]}]
set_input_delay {*}$ring -max $ring_budget $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_* scan_out[4]}]
set_output_delay {*}$ring -max $ring_budget $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# TEST
set core_test_in [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core -max $test_budget $core_test_in
set_input_delay {*}$core -min 0 $core_test_in
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core -max $test_budget $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# RESETS
# Both reset pins are asynchronous and enter through a two-flop synchronizer
# in their own domain. The bound keeps the pin's wire to the first stage
# within one core cycle.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]

# Hold at a synchronizer's first stage means nothing for an asynchronous pin.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# CROSSINGS
# Ring accesses to core registers cross by a four-phase handshake on held
# data, with two-flop synchronizers on request and acknowledge, and each
# slice's clock request is synchronized here. The bound keeps each held
# word's path shorter than the synchronizer's two cycles.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]

# Hold between the two clocks means nothing for held data and synchronizers.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# The mode holds for this reading alone, so a later file starts from flow.
unset sdc_mode
