set level [lindex $argv 0]
set out [lindex $argv 1]
set sources [lrange $argv 2 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set flavours [expr {[info exists ::env(SYNTH_VTS)] ? $::env(SYNTH_VTS) : "RVT LVT"}]
file mkdir $out
set_thread_count $threads

# LIBRARIES
# Slow corner. A standard-cell library comes first so that times are in ps
# and loads in fF, and the memories come last.
foreach flavour $flavours {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_2*.lib.gz]] 0]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}

if {$level eq "tsf_top"} {
  set memories {fakeram7_64x256 fakeram_256x64}
} else {
  set memories {fakeram7_64x256 fakeregfile_128x64}
}
foreach memory $memories {
  read_liberty $platform/lib/NLDM/$memory.lib
}

# CELLS
# Flops must have a scan twin for the layout's swap: DFFHQN only, since
# DFFHQx4 has none and SDFH has no reset or negative edge. No latch and no
# inferred clock gate; the tiny xp and x1p cells are barred as in layout.
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* SDF* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}

# DESIGN
# The slice is hardened, so the top sees it as a box with its ports only.
if {$level eq "tsf_top"} {
  read_rtl -top $level -blackbox tsf_slice $sources
} else {
  read_rtl -top $level $sources
}

# Registers keep their names and polarity, so the equivalence and RTL checks
# can pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

if {$level eq "tsf_slice"} {
  set_keep_hierarchy tsf_lane tsf_ts_decoder tsf_value_decoder
}

# CONSTRAINTS
read_sdc -read_dir /opt/signoff flow/constraints/${level}_func.sdc

# Synthesis takes 5% more late derate than layout, as room for what
# placement and the clock tree lose.
set_timing_derate -late 1.10

# BUILD
synthesize -effort high -stages $out/stages

# REPORTS
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
if {$level eq "tsf_slice"} {
  foreach decoder {u_ts_decoder u_value_decoder} {
    set cursor [get_cells *$decoder/cursor*]
    report_checks -from $cursor -to $cursor -group_path_count 2 > $out/${decoder}_cursor.txt
  }
}
write_netlist $out/netlist.v
