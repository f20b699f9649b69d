source [file dirname [info script]]/design_reports.tcl

# The kit's extraction rules on the routed DEF, as the finish stage uses
# them, for a layout that sign-off has not extracted.
read_level_lef
read_level_liberty SS
read_def [input_file DEF]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

set spef $::env(SPEF)
file mkdir [file dirname $spef]
write_spef $spef
if {![file exists $spef] || [file size $spef] == 0} {
  error "no parasitics written to $spef"
}
puts "NOTE $level: parasitics extracted from $::env(DEF), written to $spef"
