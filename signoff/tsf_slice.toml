include = ["signoff/tsf_slice.limits.toml", "signoff/tsf_slice_common.toml", "signoff/tsf_slice_faults.toml"]
design = "designs/tsf_slice.json"

[files]
synth = "build/tsf_slice/synth/netlist.v"
def = "build/tsf_slice/layout/final.def"
gds = "build/tsf_slice/layout/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/constraints/tsf_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/tsf_slice_shift.sdc"]
