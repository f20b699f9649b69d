source [file dirname [info script]]/load.tcl

read_kit
read_db $::env(IN)

set block [ord::get_db_block]
set db [ord::get_db]

# The flop whose D a synchronizer's first stage drives, through inverters and buffers.
proc second_stage {flop} {
  set nets [list [[$flop findITerm QN] getNet]]
  for {set depth 0} {$depth < 24} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[regexp {^SDF} [[$inst getMaster] getName]] && $pin eq "D"} {
          return $inst
        }
        if {[regexp {^(INV|BUF)} [[$inst getMaster] getName]] && $pin eq "A"} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  return ""
}

# FLOPS BY CLOCK
set flops [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^SDF} [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $scan_chains $root]} {
    error "flop [$inst getName] is clocked from '$root', which has no scan chain"
  }
  dict lappend flops $root $inst
}

# PLACEMENT WALK
# Flops are taken in bands of 20 rows, west to east and back, and each clock's
# walk is cut into its chains. A synchronizer's second stage follows its first
# at once, so the first stage feeds nothing but the second.
set band [expr {20 * 0.27}]
set chains {}
foreach {root count} $scan_chains {
  set members [expr {[dict exists $flops $root] ? [dict get $flops $root] : {}}]
  set followers [dict create]
  foreach flop $members {
    if {[string match *${sync_first_stage}* [$flop getName]]} {
      set second [second_stage $flop]
      if {$second eq ""} {
        error "synchronizer stage [$flop getName] drives no flop"
      }
      dict set followers $flop $second
    }
  }
  set seconds [dict values $followers]
  set keyed {}
  foreach flop $members {
    if {[lsearch -exact $seconds $flop] >= 0} {
      continue
    }
    lassign [$flop getLocation] x y
    set row [expr {int([um $y] / $band)}]
    set along [expr {$row % 2 ? -[um $x] : [um $x]}]
    lappend keyed [list $row $along $flop]
  }
  set walk {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    set flop [lindex $entry 2]
    lappend walk $flop
    if {[dict exists $followers $flop]} {
      lappend walk [dict get $followers $flop]
    }
  }

  # Cut into equal chains, never between a synchronizer's stages
  set length [expr {int(ceil(double([llength $walk]) / $count))}]
  set segment {}
  set made 0
  foreach flop $walk {
    lappend segment $flop
    if {[llength $segment] >= $length && $made < $count - 1 && ![dict exists $followers $flop]} {
      lappend chains [list $root $segment]
      set segment {}
      incr made
    }
  }
  lappend chains [list $root $segment]
  for {incr made} {$made < $count} {incr made} {
    lappend chains [list $root {}]
  }
}

# STITCHING
set chain_index 0
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set lockups 0
foreach chain $chains {
  lassign $chain root segment
  set previous [[$block findBTerm "scan_in\[$chain_index\]"] getNet]
  set previous_clock ""
  foreach flop $segment {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    set previous_clock [[$flop findITerm CLK] getNet]
  }

  # Through the hardened blocks, with a lockup latch where the clock changes,
  # placed at the scan input that it feeds
  foreach slice [insts_of $block_masters] {
    set slice_in [$slice findITerm "scan_in\[$chain_index\]"]
    set slice_clock [[$slice findITerm $root] getNet]
    $slice_in disconnect
    if {$previous_clock ne "" && $previous_clock ne $slice_clock} {
      set latch [odb::dbInst_create $block [$db findMaster $lockup_master] "scan_lockup_${chain_index}_[$slice getName]"]
      set latched [odb::dbNet_create $block "scan_lockup_${chain_index}_[$slice getName]_q"]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect $previous_clock
      [$latch findITerm Q] connect $latched
      set pin_box [$slice_in getBBox]
      $latch setLocation [$pin_box xMin] [$pin_box yMin]
      $latch setPlacementStatus PLACED
      set previous $latched
      incr lockups
    }
    $slice_in connect $previous
    set previous [[$slice findITerm "scan_out\[$chain_index\]"] getNet]
    set previous_clock $slice_clock
  }

  # Scan output, through the port's own buffer where synthesis left one
  set port_net [[$block findBTerm "scan_out\[$chain_index\]"] getNet]
  if {$port_net ne $previous} {
    set driver [driver_of $port_net]
    if {$driver ne "" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      [[$driver getInst] findITerm A] connect $previous
    } else {
      if {$driver ne ""} {
        $driver disconnect
      }
      set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain_index"]
      [$buffer findITerm A] connect $previous
      [$buffer findITerm Y] connect $port_net
    }
  }
  puts "scan chain $chain_index ($root): [llength $segment] flops"
  incr chain_index
}
puts "scan: $lockups lockup latches"

# Tie cells left without a load
foreach inst [$block getInsts] {
  if {[regexp {^TIE} [[$inst getMaster] getName]]} {
    set net [[lindex [$inst getITerms] 0] getNet]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
      odb::dbInst_destroy $inst
    }
  }
}

global_connect
supply_check

save_stage 5_scan_stitch
