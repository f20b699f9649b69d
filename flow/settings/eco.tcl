# B0 ECO
# The margins below cover what the ECO's reading and sign-off's can still
# differ by, and no more. Since layouts S8 and T12 the ECO reads the
# parasitics of sign-off's own extractor (extract_routed), the same SPEF line
# for line, with the constraints read after it as sign-off reads them, so
# what is left is the timers' own difference (run record R20, make
# correlate on the B0 databases of T11 and S7): at SS the router's timer read
# the slew of the 200 slowest switching nets within 0.5 ps of sign-off's,
# 0.8% of the 65 ps limit.
#
# Slew keeps 1% in hand at both levels (64.35 ps). Up to release 1.2 it kept
# 3% at the slice and 8% at the top for the router's own extraction, which
# read some nets 4 to 6% faster than sign-off's (65.44 ps at sign-off on
# T11's ECO where the flow had let it stand). The slow nets' drivers are
# sized first and buffers come after: on a trial build of S8 (R21), with 3%
# and scan branches buffered first, the slice's ECO changed 1,138 cells of
# its 1,201 cap, and 924 with 1% and drivers sized first.
set eco_slew_margin [dict get {
  tsf_slice 1
  tsf_top 1
} $level]

# The buffer that takes a scan flop's chain wire off its logic net
set eco_scan_buffer BUFx2_ASAP7_75t_R

# Hold is repaired to 2.5 ps past B0's 10 ps uncertainty at both levels:
# the aim at sign-off is +2 ps, and the router's timer read the 200 worst
# hold ends within 0.2 ps of sign-off's (R20), so 0.5 ps is kept for that
# and for what the last route moves. At 3 ps the slice's ECO on a trial
# build of S8 changed 1,101 cells of its cap of 1,190 (93%), over the 90%
# that B0 may use, and at 2.5 ps 1,006 (R21). Up
# to release 1.2 the top kept 7 ps, since the router's extraction read its
# worst B0 hold end 6.4 ps better than sign-off's (R19).
set eco_hold_margin [dict get {
  tsf_slice 2.5
  tsf_top 2.5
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
