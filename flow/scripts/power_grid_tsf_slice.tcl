source [file dirname [info script]]/load.tcl

read_kit
read_db $::env(IN)

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 carry the rows up to the M5 and M6 straps. The M6 straps
# become the slice's supply pins, which the top joins from above.
define_pdn_grid -name core -voltage_domains CORE -pins $pin_layer_supply
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width_m5 -pitch $strap_pitch -offset 1.08 -spacing 0.384
add_pdn_stripe -grid core -layer M6 -width $strap_width_m6 -pitch $strap_pitch -offset 1.08 -spacing 0.384
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRIDS
# Memory supply pins run on M4 across each macro, and the core grid's M5
# straps pass over them, each crossing with one row of cuts and an M4 pad of
# the cut's height. A register file is narrow enough that the core pitch
# left one strap pair over it, and 1.09% of static drop there, so the register
# files get denser M5 straps of their own, tied to the M4 pins and the M6
# straps. The stream buffers keep M5 free for the wires along their pins.
define_pdn_grid -name register_files -voltage_domains CORE -macro -cells $dense_grid_masters -halo $macro_halo
add_pdn_stripe -grid register_files -layer M5 -width $strap_width_m5 -pitch $macro_strap_pitch -offset $macro_strap_offset -spacing 0.384
add_pdn_connect -grid register_files -layers {M4 M5} -max_rows 1
add_pdn_connect -grid register_files -layers {M5 M6}

define_pdn_grid -name memories -voltage_domains CORE -macro -default -halo $macro_halo
add_pdn_connect -grid memories -layers {M4 M5} -max_rows 1

pdngen
trim_supply_pads M4

supply_check
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 2_power_grid
