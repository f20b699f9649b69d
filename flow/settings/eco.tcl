# B0 ECO
# Slew is repaired to B0's 65 ps with 3% kept in hand: with the 10% of A0,
# the slice's first ECO buffered 1,669 nets, three times the 570 that broke
# the limit itself, and overran the 3% cap on changed cells.
set eco_slew_margin 3

# The buffer that takes a scan flop's chain wire off its logic net
set eco_scan_buffer BUFx2_ASAP7_75t_R

# Hold is repaired to 2 ps past B0's 10 ps uncertainty. The slice's sign-off
# read A0's worst hold within 1 ps of the flow, and the base margin of 5 ps
# padded 45 port paths of the shift mode that B0 passes as they stand.
set eco_hold_margin 2
