# The clock propagated through the design as it stands, and the first
# slice's clock gate 300 ps slower than its wires make it, as a gate sized
# far too small would be. Before the tree is built the propagated clock alone
# leaves thousands of registers on one net at each level.
set_propagated_clock [all_clocks]
set gate u_clock_control.g_slice[0].u_gate.u_gate
set_assigned_delay -cell -from [get_pins $gate/CLK] -to [get_pins $gate/GCLK] 300
