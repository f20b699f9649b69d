kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_slew_ns = 0.090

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
uncertainty_ns = [0.005, 0.033]

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[power]
macro_mw.fakeram7_64x256 = 4.0
macro_mw.fakeram_256x64 = 4.0

[[goal]]
figure = "sustained_pct"
value = "bench_points_per_kcycle / (40 * bench_lanes_per_slice)"
min = 95

# Outline of the top: two rows of slices about a 30 um spine, channels of at
# most 12 um and a 2:1 aspect ratio, frozen at RTL freeze.
[[goal]]
figure = "die_area_um2"
max = 163000
