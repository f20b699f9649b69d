include = ["signoff/tsf_slice_b0.limits.toml", "signoff/tsf_slice_common.toml"]
design = "designs/tsf_slice.json"

[files]
synth = "build/tsf_slice/synth/netlist.v"
def = "build/tsf_slice/layout_b0/final.def"
gds = "build/tsf_slice/layout_b0/final.gds"

# The B0 stepping is an ECO on the routed A0 layout: it adds buffers and
# resizes cells, and leaves the rest as it was.
[frozen]
start = "build/tsf_slice/layout/final.def"
keep = ["logic", "pins", "outline", "clock_tree"]
reason = "B0 changes only buffers and cell sizes of the routed A0 layout"

# MODES
[[mode]]
name = "func"
sdc = ["flow/constraints/tsf_slice_b0_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/tsf_slice_b0_shift.sdc"]
