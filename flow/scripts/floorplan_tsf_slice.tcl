source [file dirname [info script]]/load.tcl

read_kit
read_verilog $::env(NETLIST)
link_design $level
read_constraints
set_wire_values

# CORE SIZE
# Cell area is counted with every flop already swapped for its scan twin.
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin $master]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } elseif {$twin ne ""} {
    set cell_area [expr {$cell_area + [master_area [lindex $twin 0]]}]
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}
set core_area [expr {$cell_area * $area_growth / $target_utilization + $macro_area}]
# The height snaps to whole rows, a step of about 2% of the free area, so
# the width is taken from the area at the snapped height: from the height
# and the aspect ratio, the slice of commit e181024 had 51.45% with a core
# of 120.96 um, and a first trial for 17% of growth 54.4% with 118.80 um.
set core_height [expr {max(sqrt($core_area / $aspect_ratio), $min_core_height)}]
set core_height [snap $core_height 2.16]
set core_width [snap [expr {$core_area / $core_height}] 0.432]
proc die_area {width height} {
  expr {($width + 2 * $::core_margin_x) * ($height + 2 * $::core_margin_y)}
}
while {[die_area $core_width $core_height] < $die_area_min} {
  set core_width [snap [expr {$core_width + 0.432}] 0.432]
}
if {[die_area $core_width $core_height] > $die_area_max} {
  error [format "die of %.0f um2 is over the frozen outline's %.0f um2" \
    [die_area $core_width $core_height] $die_area_max]
}
puts [format "core: %.2f x %.2f um for %.0f um2 of cells and %.0f um2 of macros, die %.0f um2" \
  $core_width $core_height $cell_area $macro_area [die_area $core_width $core_height]]

set x0 $core_margin_x
set y0 $core_margin_y
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$x1 + $core_margin_x}] [expr {$y1 + $core_margin_y}]] \
  -core_area [list $x0 $y0 $x1 $y1]

# STREAM BUFFERS
# Each lane's pair is stacked against the north corner of its side, so the
# strip below keeps full rows for the port registers.
foreach inst [insts_of fakeram7_64x256] {
  if {![regexp $lane_pattern [$inst getName] -> lane]} {
    error "stream buffer [$inst getName] belongs to no lane"
  }
  lappend buffers($lane) $inst
}
foreach {lane edge} $lane_edges {
  # A small gap between the pair keeps the top pin of the lower buffer
  # clear of the upper one's M4 obstruction. It is a whole number of M4
  # pitches, so the pins stay on their tracks.
  set y [expr {$y1 + $macro_stack_gap}]
  foreach inst $buffers($lane) {
    set master [$inst getMaster]
    set width [um [$master getWidth]]
    set y [expr {$y - $macro_stack_gap - [um [$master getHeight]]}]
    if {$edge eq "west"} {
      fix_macro $inst $x0 $y MY
    } else {
      fix_macro $inst [expr {$x1 - $width}] $y R0
    }
  }
  # The placer packs the strip in front of the pin edge with decode logic,
  # and then hold buffers, and leaves too few vertical tracks there for the
  # pin wall. A soft blockage keeps the strip clear in global placement.
  set top [expr {$y1}]
  if {$edge eq "west"} {
    set strip_x [expr {$x0 + [um [[[lindex $buffers($lane) 0] getMaster] getWidth]]}]
    create_blockage -region [list $strip_x $y [expr {$strip_x + $pin_strip_width}] $top] -soft
  } else {
    set strip_x [expr {$x1 - [um [[[lindex $buffers($lane) 0] getMaster] getWidth]]}]
    create_blockage -region [list [expr {$strip_x - $pin_strip_width}] $y $strip_x $top] -soft
  }
  if {$y - $y0 < 14.0 + 2 * $macro_halo} {
    error "rows under lane $lane's stream buffers are too short for taps"
  }
}

# ROW FIFO
# The two register files sit on the south edge at the middle, pins facing a
# channel wide enough to keep tapped rows for the compactor.
set centre [expr {($x0 + $x1) / 2.0}]
lassign [insts_of fakeregfile_128x64] west_file east_file
set width [um [[$west_file getMaster] getWidth]]
fix_macro $west_file [snap [expr {$centre - $row_fifo_channel / 2.0 - $width}] 0.054] $y0 MY
fix_macro $east_file [snap [expr {$centre + $row_fifo_channel / 2.0}] 0.054] $y0 R0

macro_check $macro_orientations

# TRACKS AND TAPS
lay_tracks_and_taps
set_routing_layers -signal $routing_layers

# PINS
# Every port is on the south edge, which faces the spine at the top. The shared
# dispatch bus is centred with the clock in its middle, each lane's credit at
# its own side; the row bus lies over the register files' channel on M3.
set dispatch [port_names {disp_valid disp_lane* disp_first disp_last disp_hdr* disp_data*}]
set dispatch [linsert $dispatch [expr {[llength $dispatch] / 2}] clk]
place_pin_row $dispatch $pin_layer_port south $centre $pin_pitch
set half_span [expr {[llength $dispatch] * $pin_pitch / 2.0 + 2.0}]
place_pin_row [port_names {disp_credit[0]}] $pin_layer_port south [expr {$centre - $half_span}] $pin_pitch
place_pin_row [port_names {disp_credit[1]}] $pin_layer_port south [expr {$centre + $half_span}] $pin_pitch

set rows [port_names {row_valid row_lane* row_end row_data* row_credit}]
place_pin_row $rows $pin_layer_rows south $centre $row_pin_pitch

set ring [port_names {ring_clk ring_rst_n ring_in_* ring_out_* core_clk_req}]
place_pin_row $ring $pin_layer_port south [expr {$x0 + 0.2 * $core_width}] $pin_pitch

set test [port_names {rst_n scan_en test_mode scan_in* scan_out*}]
place_pin_row $test $pin_layer_port south [expr {$x0 + 0.8 * $core_width}] $pin_pitch

save_stage 1_floorplan
