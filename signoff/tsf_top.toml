include = ["signoff/tsf_top.limits.toml", "signoff/tsf_top_common.toml", "signoff/tsf_top_bumps.toml", "signoff/tsf_top_$slice_views.toml", "signoff/tsf_top_faults.toml"]
design = "designs/tsf_top.json"

# The slice is read by its placed views, or by its RTL alone (slice_views =
# rtl) for an early run before the slice has views.
[vars]
slice_views = "placed"

[files]
synth = "build/tsf_top/synth/netlist.v"
def = "build/tsf_top/layout/final.def"
gds = "build/tsf_top/layout/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/constraints/tsf_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/tsf_top_shift.sdc"]
