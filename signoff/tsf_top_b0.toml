include = ["signoff/tsf_top_b0.limits.toml", "signoff/tsf_top_common.toml", "signoff/tsf_top_bumps.toml", "signoff/tsf_top_placed_b0.toml"]
design = "designs/tsf_top.json"

[files]
synth = "build/tsf_top/synth/netlist.v"
def = "build/tsf_top/layout_b0/final.def"
gds = "build/tsf_top/layout_b0/final.gds"

# The B0 stepping is an ECO on the routed A0 layout: it adds buffers and
# resizes cells, and leaves the rest as it was.
[frozen]
start = "build/tsf_top/layout/final.def"
keep = ["logic", "pins", "outline", "clock_tree"]
reason = "B0 changes only buffers and cell sizes of the routed A0 layout"

# MODES
[[mode]]
name = "func"
sdc = ["flow/constraints/tsf_top_b0_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/tsf_top_b0_shift.sdc"]
