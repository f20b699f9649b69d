# The clock propagated through the placed design as it stands before the
# tree is built, one net into thousands of registers at each level.
set_propagated_clock [all_clocks]
