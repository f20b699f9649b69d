# LIBRARIES
set threshold_flavours {R L SL}
set macro_masters {fakeram7_64x256 fakeregfile_128x64}
set block_masters {}

# FLOORPLAN
# The core is sized from the synthesized cell area with scan flops. Placement
# repair, the clock tree and hold buffers add about 19% to it, the last 5%
# after detailed placement, and the routed design is held to 53%. A trial
# build of S11 grew 5,591 um2 to 6,663 um2 (19.2%); sized for 17%, as S8 had
# grown, its core read 54.00% in A0 and 54.47% in B0.
set target_utilization 0.53
set area_growth 1.19
# The specification's limits freeze the slice's outline at RTL freeze (19,850
# to 20,450 um2 of die). The core sized for 53% may fall under it, since the
# cells shrank after the freeze: S9's die read 19,733 um2 (R22). It is then
# widened by whole placement sites' multiples until the die meets the least
# area; a die over the greatest stops the floorplan.
set die_area_min 19850.0
set die_area_max 20450.0
set route_growth 1.05
set aspect_ratio 1.3
# The south edge, with the ports, and the north edge keep 2.16 um between core
# and die. The west and east edges carry no port and take 1.08 um, which
# leaves the core sized for 53% within the frozen outline. Both sums are
# multiples of 0.432 um, so the die stays on the top's M5 pin pitch.
set core_margin_y 2.16
set core_margin_x 1.08
set min_core_height 112.32
set routing_layers M2-M6
set clock_routing_layers M4-M6
set pin_layer_port M5
set pin_layer_rows M3
set pin_pitch 0.144
set row_pin_pitch 0.108

# Macros are found by master and grouped by the lane that reads them. A lane's
# two stream buffers stack against its side edge, pins toward the middle.
set lane_pattern {lane\W*(\d+)}
set lane_edges {0 west 1 east}
set row_fifo_channel 16.2
set macro_halo 1.0
set macro_stack_gap 0.576
set pin_strip_width 4.0

# POWER GRID
set grid_layers {M5 M6}
set strap_pitch 10.8
set strap_width_m5 0.216
set strap_width_m6 0.288
set pin_layer_supply M6
set dense_grid_masters {fakeregfile_128x64}
set macro_strap_pitch 2.16
set macro_strap_offset 0.54

# SCAN
# Chains 0 to 3 share the core clock's flops, chain 4 holds the ring clock's.
set scan_chains {clk 4 ring_clk 1}
set sync_first_stage meta

# PLACEMENT
set place_density 0.62
set timing_driven 1

set port_buffer_cell BUFx2_ASAP7_75t_R

# CLOCK TREE
# The tree is built to 50 ps of transition, inside the later stepping's 65 ps,
# from SLVT buffers, which keep insertion well under the 250 ps budget.
set cts_max_slew 50
# The routed A0 slew session mends any clock net over 58.5 ps, B0's 65 ps
# less 10%, since the B0 ECO may not touch the tree.
set clock_slew_limit 58.5
set clock_slew_buffer BUFx12f_ASAP7_75t_SL
set cts_max_skew 30
set cts_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}

# REPAIR
# From the tree on, setup and hold are repaired in sign-off's modes, where
# the test controls are held and never timed as data; the shift mode's ports
# may see data at once. The flow's own mode rides along: its test controls
# are free, so repair sees the slew on their nets, which sign-off checks
# though both its modes hold them constant. In the slice every path of that
# mode meets setup.
set signoff_modes {func shift flow}

# Base margins only: a tenth of the 90 ps limit kept in hand, a few ps of
# setup and hold slack.
set repair_slew_margin 10
set repair_cap_margin 10
set setup_margin 10
set hold_margin 5
set hold_buffer_percent 10
# The slice meets timing from placement on: setup repair touches only the
# cells of failing paths.
set setup_repair_options {-few_cells -skip_cell_moves}
# The detailed-route stage's rounds mend the ends under the margin alone, as
# the top's have done since T11, within the same cap: S7's round padded ends
# that met the margin too (1,023 buffers for 8 ends under it).
set routed_hold_options [list -hold_missed_only -max_buffer_percent $hold_buffer_percent -skip_cell_moves]

# ROUTING
# At the stock 0.25 on every layer, global routing was short of horizontal
# tracks over the east register file and at lane 1's stream buffer pins, where
# hold buffers crowd the macro inputs, and short of vertical tracks where
# lane 1's two buffers meet. The upper layers keep more of their tracks, the
# vertical M3 and M5 most, M2 its cut for pin access.
set route_adjustments {M2 0.3 M3 0.1 M4 0.1 M5 0.05 M6 0.1}
set pin_layer_macros M4
set pin_cover_layer M5
set pin_cover_depth 0.05

# FINISH
# Each threshold flavour needs its own fillers beside its cells.
set fill_cells {}
foreach flavour $threshold_flavours {
  lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}

# CHECKS
set macro_orientations {fakeram7_64x256 {R0 MY} fakeregfile_128x64 {R0 MY}}
set pin_edges {* south}
set named_paths {
  ts_cursor {*lane*u_ts_decoder*cursor*}
  value_cursor {*lane*u_value_decoder*cursor*}
}
