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
# The slices' M6 supply pins are joined through M7 and M8 of their own under
# the M9 mesh. Over each slice, each rail has one M8 strap beside each pin
# pair, on its own pin's side, so a pin reaches its M8 through a stub of
# about 2 um. The pattern follows the slice's pins in each orientation.
proc slice_m8_pattern {orientation} {
  global slice_strap_width_m8 slice_strap_space_m8
  set master [[ord::get_db] findMaster tsf_slice]
  set height [$master getHeight]
  set pins {}
  foreach name {VDD VSS} {
    foreach mpin [[$master findMTerm $name] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M6"} {
          continue
        }
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$orientation eq "MX"} {
          set centre [expr {$height - $centre}]
        }
        lappend pins [list $centre $name]
      }
    }
  }
  set pins [lsort -integer -index 0 $pins]
  lassign [lindex $pins 0] low_y low_net
  lassign [lindex $pins 1] high_y high_net
  if {$low_net eq $high_net} {
    error "the slice's lowest M6 pins are both $low_net"
  }
  set pitch {}
  foreach pin [lrange $pins 2 end] {
    if {[lindex $pin 1] eq $low_net} {
      set pitch [expr {[lindex $pin 0] - $low_y}]
      break
    }
  }
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set middle [expr {($low_y + $high_y) / 2.0 / $units}]
  set offset [expr {$middle - ($slice_strap_width_m8 + $slice_strap_space_m8) / 2.0}]
  set first [expr {$low_net eq "VDD" ? "POWER" : "GROUND"}]
  return [list $offset [expr {double($pitch) / $units}] $first]
}

set slice_orientations [lsort -unique [lmap site [dict values $slice_sites] { lindex $site 2 }]]
foreach orientation $slice_orientations {
  lassign [slice_m8_pattern $orientation] offset pitch first
  set grid slices_$orientation
  define_pdn_grid -name $grid -voltage_domains CORE -macro -cells tsf_slice -orient $orientation
  add_pdn_stripe -grid $grid -layer M7 -width $slice_strap_width_m7 -pitch $mesh_pitch -offset $slice_pair_offset -spacing $slice_pair_spacing -number_of_straps $slice_centre_pair
  add_pdn_stripe -grid $grid -layer M7 -width $slice_strap_width_m7 -pitch $mesh_pitch -offset [expr {$slice_pair_offset + ($slice_centre_pair + 1) * $mesh_pitch}] -spacing $slice_pair_spacing
  add_pdn_stripe -grid $grid -layer M8 -width $slice_strap_width_m8 -pitch $pitch -offset $offset -spacing $slice_strap_space_m8 -starts_with $first
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch {0.08 0.08}
  add_pdn_connect -grid $grid -layers {M7 M8}
  add_pdn_connect -grid $grid -layers {M8 M9} -cut_pitch 0.114
}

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

# PIN STUBS
# Sign-off's drop analysis draws a slice's current at the middle of each pin
# strap. Each pin strap gets an M7 stub there, as wide as the M7 pairs, from
# the pin to the far edge of its rail's nearest M8 strap, with via arrays as
# the grid generator makes them for the pairs (V6 cuts 80 nm apart, V7 cuts
# 78 nm apart). The two stubs of a pair stand tip to tip, 0.38 um apart.
proc via_array {name cut rows columns spacing bottom_enclosure top_enclosure} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set via [$block findVia $name]
  if {$via ne "NULL" && $via ne ""} {
    return $via
  }
  lassign [dict get {V6 {M6 M7 M7_M6} V7 {M7 M8 M8_M7}} $cut] bottom top rule
  set via [odb::dbVia_create $block $name]
  $via setViaGenerateRule [$tech findViaGenerateRule $rule]
  set params [$via getViaParams]
  $params setBottomLayer [$tech findLayer $bottom]
  $params setCutLayer [$tech findLayer $cut]
  $params setTopLayer [$tech findLayer $top]
  $params setXCutSize 32
  $params setYCutSize 32
  $params setXCutSpacing $spacing
  $params setYCutSpacing $spacing
  $params setXBottomEnclosure [lindex $bottom_enclosure 0]
  $params setYBottomEnclosure [lindex $bottom_enclosure 1]
  $params setXTopEnclosure [lindex $top_enclosure 0]
  $params setYTopEnclosure [lindex $top_enclosure 1]
  $params setNumCutRows $rows
  $params setNumCutCols $columns
  $via setViaParams $params
  return $via
}

proc lay_pin_stubs {width strap_width} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set units [$tech getDbUnitsPerMicron]
  set half [expr {round($width * $units) / 2}]
  # As many rows of V7 cuts as the M8 strap holds, centred on it.
  set strap [expr {round($strap_width * $units)}]
  set rows [expr {($strap + 46) / 78}]
  set edge [expr {($strap - $rows * 32 - ($rows - 1) * 46) / 2}]
  set m6 [$tech findLayer M6]
  set m7 [$tech findLayer M7]
  set m8 [$tech findLayer M8]
  set pin_via [via_array slice_stub_v6 V6 3 7 48 {16 48} {16 11}]
  set strap_via [via_array slice_stub_v7 V7 $rows 7 46 {22 0} [list 11 $edge]]
  set stubs 0
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    set straps {}
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $m8} {
          lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    set stub_wire [odb::dbSWire_create $net ROUTED]
    foreach inst [insts_of tsf_slice] {
      set transform [$inst getTransform]
      foreach mpin [[[$inst getMaster] findMTerm $name] getMPins] {
        foreach shape [$mpin getGeometry] {
          if {[$shape getTechLayer] ne $m6} {
            continue
          }
          set pin [odb::Rect [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          $transform apply $pin
          set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
          set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
          set nearest {}
          foreach strap $straps {
            lassign $strap x0 y0 x1 y1
            if {$x0 > $x - $half || $x1 < $x + $half || $y1 - $y0 < 2 * $half} {
              continue
            }
            set distance [expr {abs(($y0 + $y1) / 2 - $y)}]
            if {$nearest eq "" || $distance < [lindex $nearest 0]} {
              set nearest [list $distance $y0 $y1]
            }
          }
          if {$nearest eq "" || [lindex $nearest 0] > 3000} {
            error "no M8 strap of $name within 3 um of [$inst getName]'s pin at [expr {$y / 1000.0}] um"
          }
          lassign $nearest distance y0 y1
          odb::dbSBox_create $stub_wire $m7 [expr {$x - $half}] [expr {min($y0, [$pin yMin])}] [expr {$x + $half}] [expr {max($y1, [$pin yMax])}] STRIPE
          odb::dbSBox_create $stub_wire $pin_via $x $y STRIPE
          odb::dbSBox_create $stub_wire $strap_via $x [expr {($y0 + $y1) / 2}] STRIPE
          incr stubs
        }
      }
    }
  }
  puts "pin stubs: $stubs"
}
lay_pin_stubs $slice_strap_width_m7 $slice_strap_width_m8

supply_check
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 2_power_grid
