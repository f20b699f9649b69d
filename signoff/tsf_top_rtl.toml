[[macro]]
name = "tsf_slice"
model = ["rtl/tsf_slice.sv"]
