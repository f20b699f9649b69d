source [file dirname [info script]]/design_reports.tcl

# Wire estimates from the detailed placement, in the flow's own wire
# values, so the flat timing can read every level as SPEF before routing.
read_level_lef
read_level_liberty SS
read_def [input_file DEF]
read_sdc $root/flow/constraints/$level.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

set spef $::env(SPEF)
file mkdir [file dirname $spef]
estimate_parasitics -placement -spef_file $spef
if {![file exists $spef] || [file size $spef] == 0} {
  error "no parasitics written to $spef"
}
puts "NOTE $level: parasitics estimated from placement, written to $spef"
