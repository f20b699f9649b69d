set sdc_mode func
source [file join [file dirname [info script]] tsf_slice_b0.sdc]
