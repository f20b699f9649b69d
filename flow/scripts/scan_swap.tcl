source [file dirname [info script]]/load.tcl

read_kit
read_db $::env(IN)

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# FLOP SWAP
# Each plain flop becomes the scan flop of the same drive, edge and threshold
# flavour, under its own name. The scan flops have only QN, so a flop with Q
# gets an inverter on its output and the chain inverts there as elsewhere.
set swapped 0
set inverted 0
foreach inst [$block getInsts] {
  set twin [scan_twin [$inst getMaster]]
  if {$twin eq ""} {
    continue
  }
  lassign $twin scan_master true_output flavour
  set name [$inst getName]
  lassign [$inst getLocation] x y
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  $scan_flop setLocation $x $y
  foreach pin {CLK D} {
    [$scan_flop findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan_flop findITerm SE] connect $scan_enable
  if {!$true_output} {
    [$scan_flop findITerm QN] connect [dict get $nets QN]
  } else {
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_$flavour] ${name}_q]
    set qn [odb::dbNet_create $block ${name}_qn]
    [$scan_flop findITerm QN] connect $qn
    [$inverter findITerm A] connect $qn
    [$inverter findITerm Y] connect [dict get $nets Q]
    incr inverted
  }
  incr swapped
}
puts "scan: $swapped flops swapped, $inverted of them with an output inverter"

set plain 0
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    incr plain
  }
}
if {$plain > 0} {
  error "$plain flops have no scan twin"
}

global_connect
supply_check

save_stage 3_scan
