kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[timing]
max_slew_ns = 0.065

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.010, 0.033]

[power]
macro_mw.fakeram7_64x256 = 4.0
macro_mw.fakeregfile_128x64 = 3.0

# Outline of the slice at 53% utilization, with its four 64x256 and two
# 128x64 memories, unchanged from A0.
[[goal]]
figure = "die_area_um2"
min = 19850
max = 20450
