# LIBRARIES
set threshold_flavours {R L SL}
set macro_masters {fakeram7_64x256 fakeram_256x64}
set block_masters {tsf_slice}

# FLOORPLAN
# Two rows of slices leave a spine between them for the dispatch bus and the
# four row buses, about 620 wires at its middle. The ends hold the dispatcher
# and the query table (west) and the merger and descriptor queue (east).
set aspect_ratio 2.0
set core_margin 2.16
set spine_height 30.24
set slice_channel 10.8
set routing_layers M2-M7
set clock_routing_layers M4-M7
set pin_layer_west M4
set pin_layer_east M4
set pin_layer_south M5
set pin_pitch 0.144
set macro_halo 1.0

# Slice k goes to its row, column and orientation. The ring runs clockwise.
set slice_pattern {slice\W*(\d+)}
set slice_sites {
  0 {north 0 R0}
  1 {north 1 R0}
  2 {south 1 MX}
  3 {south 0 MX}
}

# POWER GRID
set grid_layers {M5 M8 M9}
set strap_pitch 10.8
set strap_width_m5 0.216
set mesh_width 1.6
set slice_strap_width_m7 0.544

# Sign-off's drop analysis joins a slice's supply pins at the middle of each
# pin strap and draws the slice's whole current there, so each pin strap gets
# a via stack at its middle: an M7 stub of its own from the pin to an M8
# strap of its rail beside the pin pair. The pins of a pair lie 0.67 um apart
# and repeat every 10.8 um, so over the slices each rail has one M8 strap of
# the deck's full 2 um width a pair, 1 um (the deck's spacing for wide M8)
# from the other rail's.
set slice_strap_width_m8 2.0
set slice_strap_space_m8 1.0

# The slice's pin straps run from 2.16 to 159.41 um, centred at 80.78 um.
# The slices' M7 pairs join the pin straps along their length, one strap of
# each rail 0.47 um from the pair's middle. The pair on the centre line gives
# way to the stubs, which it would short: the pairs stand at 5.31 um and
# every 25 um from there but for 80.31 um.
set slice_pair_offset 5.31
set slice_pair_spacing 0.396
set slice_centre_pair 3

# The slices' M7 pairs repeat every 25 um.
set mesh_pitch 25.0

# Each rail's M9 is a bundle of five straps 3.9 um apart every 50 um, the
# rails 25 um apart, and a bump of 16 um sits over the middle of each bundle
# and covers all five. With straps every 25 um and bumps on every other one,
# a slice's current ran up to 25 um along M8 to the nearest bumped strap.
# The slices' centre lines are 172.37 um apart, so bundles centred at 7.92 um
# plus multiples of 25 um put VDD's bumps within 11.5 um and VSS's within
# 14.1 um of both lines. The pad of the west VDD column would overhang the
# die, so that column has no bump. The deck allows M9 at most 2 um wide, and
# the grid generator drops a strap that lies within about 2.2 um of another.
set m9_pitch 50.0
set m9_bundle 5
set m9_bundle_step 3.9
set m9_first_centre 7.92
# The bumps' pads, as the integration notes give them and
# scripts/bump_sources.py places them.
set bump_pad 16.0

# The M8 mesh repeats every 12.5 um: at 25 um a 47 um memory lay under two
# straps of one rail and one of the other, and VSS over the query table's
# memory took all its current through a single strap. M8 carries no signals.
set core_m8_pitch 12.5

# Both memories get dense M5 straps: the core's 10.8 um pitch left three
# straps a rail over the query table's 33 um memory.
set dense_grid_masters {fakeram_256x64 fakeram7_64x256}
set macro_strap_pitch 2.16
set macro_strap_offset 0.54

# SCAN
set scan_chains {clk 4 ring_clk 1}
set sync_first_stage meta
set lockup_master DLLx1_ASAP7_75t_R

# PLACEMENT
set place_density 0.55
set timing_driven 1

set port_buffer_cell BUFx2_ASAP7_75t_R

# CLOCK TREE
# Built from SLVT buffers to 40 ps of transition, where the slice's aims at
# 50: with sign-off's extraction, the routed tree of layout T12 built to 50
# read up to 73.6 ps at SS (a leaf buffer's input over a slice), 1.47 times
# the aim, and the B0 ECO, which keeps the tree as A0 left it, could not
# bring its three clock pins over 65 ps under B0's limit. The slice's routed
# tree stays under 57 ps. The slice views carry the slices' own insertion,
# so the tree reaches their clock pins that much earlier.
set cts_max_slew 40
# The routed A0 slew session mends any clock net over 58.5 ps, B0's 65 ps
# less 10%, since the B0 ECO may not touch the tree.
set clock_slew_limit 58.5
set clock_slew_buffer BUFx12f_ASAP7_75t_SL
set cts_max_skew 30
# The tree balances each slice's clock pin to the slice's latest insertion
# from its view (161 ps at SS; the earliest is 125 ps), but the slices'
# registers that exchange data with the top, such as disp_hdr_q and
# disp_credit, sit at the early end of the slice's tree. On T9, with the
# kit's extraction, the flat flip-flop skew at SS was set by the spine's
# column registers (435.6 ps) launching into slice 3's disp_hdr_q (322.2
# ps). Moving every slice's clock later in the flat timing session by 0, 10,
# 20, 30 and 40 ps gave a skew less uncertainty of 99.8, 90.3, 80.8, 71.3
# and 79.8 ps at SS, where the slices' disp_credit into the spine's
# lane_credit takes over, and 67.2, 57.7, 50.2, 59.3 and 69.8 ps at FF,
# whose delays are about 0.6 times SS's. The same move took the flat hold at
# FF from -5.96 ps to +4.34 ps, since the ports' budgets count from the mean
# arrival, where the slices' registers are most of the count. So each
# slice's clock gate is fed 30 ps later at SS. One BUFx4 buffer before slice
# 0's gate on T9's tree added 21.2 ps at SS in SLVT, 29.6 ps in LVT and 37.9
# ps in RVT, so the LVT cell serves alone.
set block_clock_delay 30
set block_clock_delay_buffer BUFx4_ASAP7_75t_L
set block_clock_delay_cells 6
# Only the root nets get double spacing. With the upper half of the tree on
# wide rules, the gated trunks along the spine's edges took the last tracks
# there.
set cts_wide_nets root_only
set cts_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
# On T10's routed tree the flat flip-flop skew's hold side at SS was 98.90
# ps, from the descriptor queue's capture branch (late) against the
# dispatcher's held branch. A global route of the tree stage's own database
# put the same sub-trees latest (capture sinks 464 to 477 ps, held 407 to
# 421), where the placement's estimate had them within 15 ps. So the tree is
# evened out on global routes too (cts.tcl).
set cts_route_balance 1
# After that, on T11's second build, the spine's column gates and the
# descriptor queue's gates still came 10 to 25 ps after the middle of the
# gated branches once routed, and set the skew's hold side. A gate more than
# this late on the global route's wires is fed one level higher, in rounds:
# on the third build one round moved four gates, and the spine's other
# column gate, then the latest, set the hold side at 80.40 ps.
set cts_gate_lead 8
set cts_gate_lead_rounds 3

# REPAIR
# From the tree on, setup and hold are repaired in sign-off's modes, where
# the test controls are held and never timed as data; the shift mode's ports
# may see data at once.
set signoff_modes {func shift}
set repair_slew_margin 10
set repair_cap_margin 10
set setup_margin 10
set hold_margin 5
set hold_buffer_percent 10
# The detailed-route stage's rounds mend the ends under the margin alone, as
# the global-route stage and the ECO do, within the same cap (since T11; the
# slice since S8).
set routed_hold_options [list -hold_missed_only -max_buffer_percent $hold_buffer_percent -skip_cell_moves]
# The top leaves placement with misses on wide selects, so setup repair may
# rebuild and buffer logic, though it moves no cell.
set setup_repair_options {-skip_cell_moves}
# The flow's own mode, with the test controls free, is read after routing
# for their nets' slew alone. Its setup misses on scan_en are no sign-off path.
set slew_repair_modes {flow}

# ROUTING
# The spine is the top's busiest routing: the spine banks sit under the buses
# of all four slices, and the mesh's M8 strap along its middle drops via
# stacks that take M6 tracks every 10.8 um. The horizontal layers keep nearly
# all their tracks there, and M4 and M6 keep all of them: each core M5 strap
# drops a via stack to the rails in every row, whose M4 pads take a track, and
# with the slices' stubs (layout T9) the spine's horizontal wires crossed the
# strap at 230.5 um one track over the capacity that 5% on M4 and M6 left,
# in both routes of the stage, with tracks free.
set route_adjustments {M2 0.05 M3 0.2 M4 0.0 M5 0.05 M6 0.0 M7 0.05}
set pin_layer_macros M4
set pin_cover_layer M5
set pin_cover_depth 0.05

# FINISH
set fill_cells {}
foreach flavour $threshold_flavours {
  lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}

# CHECKS
set macro_orientations {fakeram7_64x256 {R0 MY} fakeram_256x64 {R0 MY} tsf_slice {R0 MX}}
set pin_edges {s_axis_* west m_axis_* east * south}
set named_paths {}
