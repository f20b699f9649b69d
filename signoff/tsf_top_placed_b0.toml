[[macro]]
name = "tsf_slice"
lef = "build/tsf_slice/abstract_b0/tsf_slice.lef"
gds = "build/tsf_slice/layout_b0/final.gds"
lib = { slow = "build/tsf_slice/abstract_b0/tsf_slice_ss.lib", typical = "build/tsf_slice/abstract_b0/tsf_slice_tt.lib", fast = "build/tsf_slice/abstract_b0/tsf_slice_ff.lib" }
model = ["rtl/tsf_slice.sv"]
report = "build/signoff/tsf_slice_b0/report.json"
