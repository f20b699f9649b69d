source [file dirname [info script]]/design_reports.tcl

# The slice's timing view at one corner from its placement, for the top's
# count before the routed views exist. Driving cells stay out of the view.
set corner $::env(CORNER)
read_level_lef
read_level_liberty $corner
read_def [input_file DEF]
set sdc_mode views
read_sdc $root/flow/constraints/$level.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set view $::env(VIEW)
file mkdir [file dirname $view]
write_timing_model -library_name ${level}_[string tolower $corner] $view
if {![file exists $view] || [file size $view] == 0} {
  error "no timing view written to $view"
}
puts "NOTE $level: $corner view from placement estimates, written to $view"
