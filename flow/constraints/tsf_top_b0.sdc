# The B0 stepping keeps A0's constraints and raises the hold uncertainty to
# 10 ps at every corner, with 65 ps as the transition limit of every net.
source [file join [file dirname [info script]] tsf_top.sdc]
set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 65 [current_design]
