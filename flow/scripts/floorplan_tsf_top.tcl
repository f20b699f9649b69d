source [file dirname [info script]]/load.tcl

read_kit
read_verilog $::env(NETLIST)
link_design $level
read_constraints
set_wire_values

# CORE SIZE
# Two rows of slices with the spine between them set the height; the width
# follows from the aspect ratio and leaves the rest to the two ends.
set db [ord::get_db]
set slice_master [$db findMaster tsf_slice]
set slice_width [um [$slice_master getWidth]]
set slice_height [um [$slice_master getHeight]]
set core_height [snap_up [expr {2 * $slice_height + $spine_height}] 4.32]
set core_width [snap [expr {$core_height * $aspect_ratio}] 0.432]
set end_width [snap [expr {($core_width - 2 * $slice_width - $slice_channel) / 2.0}] 0.432]
# The east edge ends half a bump pad past the centre of an M9 bundle, so that
# the mesh's last bundle gets a whole bump of its rail. T14's die ended 0.64
# um short of the east VDD bundle's centre: its bump was left out, and the
# top's VDD drop read 2.02% at the descriptor queue's memory in the north-east
# corner (R23). The west end and the slices keep their places; the east end
# takes the added width.
set bundle_spacing [expr {$m9_pitch / 2.0}]
set die_width [expr {$core_width + 2 * $core_margin}]
set bundles [expr {int(ceil(($die_width - $m9_first_centre - $bump_pad / 2.0) / $bundle_spacing - 1e-9))}]
set die_width [expr {$m9_first_centre + $bundles * $bundle_spacing + $bump_pad / 2.0}]
set core_width [snap_up [expr {$die_width - 2 * $core_margin}] 0.432]
set east_width [expr {$core_width - $end_width - 2 * $slice_width - $slice_channel}]
puts [format "core: %.2f x %.2f um, slices %.2f x %.2f um, ends %.2f and %.2f um wide" \
  $core_width $core_height $slice_width $slice_height $end_width $east_width]
if {$end_width < 60.0} {
  error "the ends leave too little room for the dispatcher and the merger"
}

set x0 $core_margin
set y0 $core_margin
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$x1 + $core_margin}] [expr {$y1 + $core_margin}]] \
  -core_area [list $x0 $y0 $x1 $y1]

# SLICES
# The north row is flush with the north edge and the south row, mirrored so
# that its ports face the spine, with the south edge.
set placed 0
foreach inst [insts_of tsf_slice] {
  if {![regexp $slice_pattern [$inst getName] -> index] || ![dict exists $slice_sites $index]} {
    error "slice [$inst getName] has no site"
  }
  lassign [dict get $slice_sites $index] row column orientation
  set x [expr {$x0 + $end_width + $column * ($slice_width + $slice_channel)}]
  set y [expr {$row eq "north" ? $y1 - $slice_height : $y0}]
  fix_macro $inst $x $y $orientation
  incr placed
}
if {$placed != [dict size $slice_sites]} {
  error "$placed slices found, the floorplan has [dict size $slice_sites] sites"
}

# MEMORIES
# The query table sits in the north-west corner by the dispatcher, the
# descriptor queue in the north-east corner by the merger, pins inward.
foreach inst [insts_of fakeram7_64x256] {
  set master [$inst getMaster]
  fix_macro $inst $x0 [expr {$y1 - [um [$master getHeight]]}] MY
}
foreach inst [insts_of fakeram_256x64] {
  set master [$inst getMaster]
  fix_macro $inst [expr {$x1 - [um [$master getWidth]]}] [expr {$y1 - [um [$master getHeight]]}] R0
}

macro_check $macro_orientations

# TRACKS AND TAPS
lay_tracks_and_taps
set_routing_layers -signal $routing_layers

# PINS
# The input stream enters at the west end and the output stream leaves at the
# east end, both level with the spine. Ring, clocks, resets and scan are on the
# south edge under the dispatcher.
set spine [expr {($y0 + $y1) / 2.0}]
place_pin_row [port_names s_axis_*] $pin_layer_west west $spine $pin_pitch
place_pin_row [port_names m_axis_*] $pin_layer_east east $spine $pin_pitch
set south [port_names {clk rst_n ring_clk ring_rst_n ring_in_* ring_out_* scan_en test_mode scan_in*}]
place_pin_row $south $pin_layer_south south [expr {$x0 + $end_width / 2.0}] $pin_pitch

# Every chain ends in the last slice of the ring. Its scan outputs face the
# spine, so the top's scan outputs go on the south edge right under them: from
# the dispatcher's end of the edge, that wire cost the slowest chain its setup
# slack in function.
set last_slice ""
foreach inst [insts_of tsf_slice] {
  regexp $slice_pattern [$inst getName] -> index
  if {$last_slice eq "" || $index > $last_index} {
    set last_slice $inst
    set last_index $index
  }
}
set pin_box [[$last_slice findITerm {scan_out[0]}] getBBox]
set scan_out_x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
place_pin_row [port_names scan_out*] $pin_layer_south south $scan_out_x $pin_pitch

save_stage 1_floorplan
