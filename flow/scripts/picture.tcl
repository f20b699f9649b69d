set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
source [file dirname [info script]]/../settings/$level.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $threshold_flavours {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
}
if {[llength $block_masters] > 0} {
  read_lef $::env(BLOCK_LEF)
}
read_def $::env(DEF)
set resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.25}]
save_image -resolution $resolution $::env(PNG)
