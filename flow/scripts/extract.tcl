# ROUTED EXTRACTION
# Run by OpenROAD itself (openroad), from flow/scripts/load.tcl, for every
# stage that times routed wires: the routed DEF is extracted with the kit's
# rules file, the cut layers given the kit's via resistances (the platform's
# own wire values), and the result written as SPEF for the stage to read.
# The router's own extraction read the top's clock up to 18 ps earlier than
# sign-off's extraction of the same database (run record R20), so the flow
# takes the extractor that sign-off runs instead.
# Environment: LEVEL, DEF, SPEF (and the top's BLOCK_LEF).
set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
source [file normalize [file dirname [info script]]/..]/settings/$level.tcl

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
# One library gives the units that the wire values are written in.
read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_2*.lib*]] 0]
read_def $::env(DEF)

# The platform's wire values give each cut layer its resistance, which the
# LEF leaves out and the extractor reads from the technology.
source $platform/setRC.tcl
set tech [ord::get_db_tech]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "CUT" && [$layer getName] ne "V0"} {
    puts [format "extract: %s %.1f ohm a cut" [$layer getName] [$layer getResistance]]
  }
}

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
if {![file exists $::env(SPEF)] || [file size $::env(SPEF)] == 0} {
  error "extract: no parasitics written to $::env(SPEF)"
}
puts "extract: $::env(DEF) -> $::env(SPEF)"
