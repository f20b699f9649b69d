set sdc_mode views
source [file join [file dirname [info script]] tsf_slice_b0.sdc]
