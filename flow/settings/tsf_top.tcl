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
set mesh_pitch 25.0
set mesh_width 1.6

# SCAN
set scan_chains {clk 4 ring_clk 1}
set sync_first_stage meta
set lockup_master DLLx1_ASAP7_75t_R

# PLACEMENT
set place_density 0.55
set timing_driven 1

# CHECKS
set macro_orientations {fakeram7_64x256 {R0 MY} fakeram_256x64 {R0 MY} tsf_slice {R0 MX}}
set pin_edges {s_axis_* west m_axis_* east * south}
set named_paths {}
