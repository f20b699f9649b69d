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
# on M8 and M9 directly.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width_m5 -pitch $strap_pitch -offset 1.08 -spacing 0.384
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $core_m8_pitch -offset 6.25 -spacing [expr {$core_m8_pitch / 2.0 - $mesh_width}]
# A VDD strap that would fall off the core's west edge is left out, and its
# pattern starts at the VSS strap 25 um east of it.
for {set strap 0} {$strap < $m9_bundle} {incr strap} {
  set centre [expr {$m9_first_centre + ($strap - ($m9_bundle - 1) / 2.0) * $m9_bundle_step - $core_margin}]
  set first POWER
  if {$centre < $mesh_width} {
    set centre [expr {$centre + $m9_pitch / 2.0}]
    set first GROUND
  }
  add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $m9_pitch -offset $centre -spacing [expr {$m9_pitch / 2.0 - $mesh_width}] -starts_with $first
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The default via arrays on V6 and between M8 and M9 break the kit's cut
# spacing; these pitches keep them apart. Six rows of cuts keep the M6 and M7
# pads of the M5 to M8 stacks under the deck's 640 nm width limit.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 6
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# The slices' M6 supply pins are joined through M7 and M8 straps of their own
# under the M9 mesh. Sign-off applies a slice's current at the middle of each
# pin strap, so each rail has an M7 strap beside the slice's centre line, the
# two paired 0.94 um apart and repeated every 25 um, and the M8 straps repeat
# every 12.5 um to keep each M7 run short. A via stack from M6 straight to M9
# leaves M7 pads as wide as the M9 strap, over the deck's 640 nm limit. The
# V6 cuts stand 80 nm apart both ways, which keeps the deck's 45 nm spacing
# and puts 21 cuts where each pin strap meets its M7 strap, against six at
# 0.34 um across.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells tsf_slice
add_pdn_stripe -grid slices -layer M7 -width $slice_strap_width_m7 -pitch $mesh_pitch -offset $slice_pair_offset -spacing $slice_pair_spacing
add_pdn_stripe -grid slices -layer M8 -width $mesh_width -pitch $core_m8_pitch -offset 6.25 -spacing [expr {$core_m8_pitch / 2.0 - $mesh_width}]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid slices -layers {M7 M8}
add_pdn_connect -grid slices -layers {M8 M9} -cut_pitch 0.114

# Both memories get dense M5 straps of their own, tied to their M4 pins and
# to the M8 mesh, as the slice's register files do. Each M4 crossing takes one
# row of cuts and an M4 pad of the cut's height: the pin's full 96 nm is four
# times the minimum width, which the deck forbids (M4.W.3).
define_pdn_grid -name dense_memories -voltage_domains CORE -macro -cells $dense_grid_masters -halo $macro_halo
add_pdn_stripe -grid dense_memories -layer M5 -width $strap_width_m5 -pitch $macro_strap_pitch -offset $macro_strap_offset -spacing 0.384
add_pdn_connect -grid dense_memories -layers {M4 M5} -max_rows 1
add_pdn_connect -grid dense_memories -layers {M5 M8} -cut_pitch 0.078 -max_rows 6

pdngen
trim_supply_pads M4

supply_check
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 2_power_grid
