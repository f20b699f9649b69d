# B0 ECO
# Slew is repaired to B0's 65 ps with 3% kept in hand at the slice: with the
# 10% of A0, the slice's first ECO buffered 1,669 nets, three times the 570
# that broke the limit itself, and overran the 3% cap on changed cells. The
# top keeps 5%: on its B0 of commit 293c289, sign-off read 65.02 ps at the
# input of load_slew27031 where the flow's extraction read 62.46 ps, 4% less,
# under the 3% margin's 63.05 ps. At 5% (61.75 ps) the flow read 63 more
# pins of that database over the limit, well inside the top's cap. On T11's
# ECO at 5%, sign-off read 65.44 ps at the output of rebuffer16829, a scan
# enable net of the dispatcher with seven loads, 6% over what the flow had
# let stand (R18), so the top now keeps 8% (59.8 ps).
set eco_slew_margin [dict get {
  tsf_slice 3
  tsf_top 8
} $level]

# The buffer that takes a scan flop's chain wire off its logic net
set eco_scan_buffer BUFx2_ASAP7_75t_R

# Hold is repaired to 2 ps past B0's 10 ps uncertainty at the slice, whose
# sign-off read A0's worst hold within 1 ps of the flow; there the base
# margin of 5 ps padded 45 port paths of the shift mode that B0 passes as
# they stand. The top kept 5 ps from T9 to T10: on its B0 of T9 the flow
# read +2.2 ps at FF where sign-off read -0.33 ps, on a spine scan path. On
# T11, whose routed stage no longer pads ends that meet A0's margin, the ECO
# found 181 ends under it where T10's found 1, and at 5 ps the flow read
# +4.0 ps after it and the project's flat check +1.51 ps (the dispatcher's
# stage2_hdr into the spine's column_hdr). At 8 ps the ECO changed 1,246
# cells of its cap of 1,323, which left no room for the slew margin above,
# so the top takes 7 ps.
set eco_hold_margin [dict get {
  tsf_slice 2
  tsf_top 7
} $level]

# The top's scan outputs run 127 um on M7 over slice 3 to their pins on the
# south edge, where no buffer can stand. Sign-off's extraction of the first
# top ECO read their slew 2 to 14 ps over 65 ps at the pins (up to 79 ps on
# scan_out[2]) where the flow's read at most 68 ps, so the ECO lays them on
# M7 at 0.16 um, the layer's next allowed width, for a fifth of the
# resistance.
set eco_wide_nets [dict get {
  tsf_slice {}
  tsf_top {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}
} $level]
set eco_wide_width {M7 0.16}
set eco_wide_spacing {M7 0.064}
