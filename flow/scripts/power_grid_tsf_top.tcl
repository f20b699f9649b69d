source [file dirname [info script]]/load.tcl

read_kit
read_db $::env(IN)

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The top's own rows get the slice's rails and M5 straps, which join the mesh
# on M8 and M9 directly. The mesh repeats every 25 um, so a bump grid of 50 um
# lands on a strap of its own rail at every bump.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width_m5 -pitch $strap_pitch -offset 1.08 -spacing 0.384
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch -offset 6.25 -spacing [expr {$mesh_pitch / 2.0 - $mesh_width}]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch -offset 6.25 -spacing [expr {$mesh_pitch / 2.0 - $mesh_width}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The default via arrays on V6 and between M8 and M9 break the kit's cut
# spacing; these pitches keep them apart.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# The slices' M6 supply pins are joined from the M9 straps that cross them.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells tsf_slice
add_pdn_connect -grid slices -layers {M6 M9} -cut_pitch 0.078
define_pdn_grid -name memories -voltage_domains CORE -macro -default -halo $macro_halo
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

supply_check
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 2_power_grid
