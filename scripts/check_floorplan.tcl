set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set root [file normalize [file dirname [info script]]/..]
source $root/flow/settings/$level.tcl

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
if {[info exists ::env(EDIT)]} {
  source $::env(EDIT)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc verdict {check faults} {
  if {[llength $faults] == 0} {
    puts "PASS $check"
    return
  }
  foreach fault [lrange $faults 0 9] {
    puts "  $fault"
  }
  puts "FAIL $check: [llength $faults] faults"
  lappend ::failures $check
}

# TARGETS
# The specification's figures: slice utilization and top layers per level,
# plain channels between slices at most 12 um wide.
set limits [open $root/signoff/$level.limits.toml]
set limits_text [read $limits]
close $limits
regexp {top_layer = "(M\d)"} $limits_text -> top_layer
regexp {top_supply_layer = "(M\d)"} $limits_text -> top_supply_layer
set targets [dict create tsf_slice {utilization 53.0} tsf_top {utilization {}}]
set target_utilization_pct [dict get $targets $level utilization]
set max_channel 12.0

# UTILIZATION
# Standard cells and taps at placement, grown by what the clock tree and the
# repairs still add, over the core less its macros.
set faults {}
set cells 0.0
set macros 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macros [expr {$macros + $area}]
  } else {
    set cells [expr {$cells + $area}]
  }
}
set free [expr {[um [$core dx]] * [um [$core dy]] - $macros}]
set placed [expr {100.0 * $cells / $free}]
if {$target_utilization_pct eq ""} {
  puts [format "utilization: %.1f%% placed, no target at this level" $placed]
} else {
  set estimate [expr {$placed * $route_growth}]
  puts [format "utilization: %.1f%% placed, %.1f%% estimated when routed, target %.1f%%" \
    $placed $estimate $target_utilization_pct]
  if {abs(100.0 * $target_utilization - $target_utilization_pct) > 0.01} {
    lappend faults "the flow aims at [expr {100.0 * $target_utilization}]%"
  }
  if {abs($estimate - $target_utilization_pct) > 3.0} {
    lappend faults [format "estimate %.1f%% is more than 3 points from the target" $estimate]
  }
}
verdict utilization $faults

# KEEP-OUTS
# No standard cell lies within a macro's halo, and the channels between the
# slices of a row are narrow and free of cells.
set faults {}
set halo [expr {round($macro_halo * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
if {$level eq "tsf_top"} {
  set rows [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tsf_slice"} {
      set box [$inst getBBox]
      dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
    }
  }
  dict for {bottom members} $rows {
    set members [lsort -integer -index 0 $members]
    for {set i 1} {$i < [llength $members]} {incr i} {
      lassign [lindex $members [expr {$i - 1}]] west_x0 west_x1 top
      lassign [lindex $members $i] east_x0
      set gap [um [expr {$east_x0 - $west_x1}]]
      if {$gap > $max_channel} {
        lappend faults [format "channel of %.2f um between slices at y %.2f" $gap [um $bottom]]
      }
      lappend keepouts [list channel $west_x1 $bottom $east_x0 $top]
    }
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [$master getType] eq "ENDCAP"} {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend faults "[$inst getName] lies in the keep-out of $name"
    }
  }
}
verdict keepouts $faults

# PIN SIDES
set faults {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND"} {
    continue
  }
  foreach {pattern edge} $pin_edges {
    if {[string match $pattern $name]} {
      break
    }
  }
  set sides {}
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    if {[$box yMin] == [$die yMin]} { lappend sides south }
    if {[$box yMax] == [$die yMax]} { lappend sides north }
    if {[$box xMin] == [$die xMin]} { lappend sides west }
    if {[$box xMax] == [$die xMax]} { lappend sides east }
  }
  if {[llength [$bterm getBPins]] == 0} {
    lappend faults "$name is not placed"
  } elseif {[lsort -unique $sides] ne $edge} {
    lappend faults "$name on [expr {$sides eq {} ? {no edge} : $sides}], wanted $edge"
  }
}
verdict pins $faults

# MACRO ORIENTATION
set faults {}
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set orientation [$inst getOrient]
  if {![dict exists $macro_orientations $master]} {
    lappend faults "[$inst getName] is a $master, which the flow does not expect"
    continue
  }
  if {[lsearch -exact [dict get $macro_orientations $master] $orientation] < 0} {
    lappend faults "[$inst getName] in $orientation"
  }
  if {$master eq "tsf_slice"} {
    set north [expr {[[$inst getBBox] yMin] > $middle}]
    if {($north && $orientation ne "R0") || (!$north && $orientation ne "MX")} {
      lappend faults "[$inst getName] in $orientation in the [expr {$north ? {north} : {south}}] row"
    }
  }
}
verdict macros $faults

# SCAN CHAINS
# Each chain is followed from its scan input through buffers and inverters to
# the next scan input pin, through lockup latches and slices, to its output.
set faults {}
proc next_links {net} {
  set links {}
  set seen {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[lsearch -exact $seen $net] >= 0} {
      continue
    }
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend links [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^SDF} $master] && $pin eq "SI"} {
        lappend links [list flop $inst]
      } elseif {[string match scan_lockup* [$inst getName]] && $pin eq "D"} {
        lappend links [list latch $inst]
      } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
        lappend links [list block $inst $pin]
      } elseif {[regexp {^(BUF|INV)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $links
}

set on_chain [dict create]
set chain_count 0
set scan_inputs {}
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]]} {
    lappend scan_inputs [$bterm getName]
  }
}
foreach bterm [lsort -dictionary $scan_inputs] {
  set chain [regsub {scan_in} $bterm {}]
  set net [[$block findBTerm $bterm] getNet]
  set length 0
  set ended 0
  for {set step 0} {$step < 200000} {incr step} {
    set links [next_links $net]
    if {[llength $links] != 1} {
      lappend faults "chain $chain branches or stops after $length flops ([llength $links] next links)"
      break
    }
    lassign [lindex $links 0] kind object pin
    switch $kind {
      port {
        if {$object ne "scan_out$chain"} {
          lappend faults "chain $chain ends on $object"
        }
        set ended 1
      }
      flop {
        if {[dict exists $on_chain [$object getName]]} {
          lappend faults "[$object getName] is on chains [dict get $on_chain [$object getName]] and $chain"
          break
        }
        dict set on_chain [$object getName] $chain
        incr length
        set net [[$object findITerm QN] getNet]
      }
      latch {
        set net [[$object findITerm Q] getNet]
      }
      block {
        set net [[$object findITerm [regsub scan_in $pin scan_out]] getNet]
      }
    }
    if {$ended} {
      break
    }
  }
  puts "scan chain $chain: $length flops"
  incr chain_count
}
set expected 0
foreach {clock count} $scan_chains {
  incr expected $count
}
if {$chain_count != $expected} {
  lappend faults "$chain_count chains, the flow makes $expected"
}
set flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDF|DLL|DHL)} $master] && ![string match scan_lockup* [$inst getName]]} {
    incr flops
    if {![dict exists $on_chain [$inst getName]]} {
      lappend faults "[$inst getName] ($master) is on no chain"
    }
  }
}
puts "scan: $flops registers, [dict size $on_chain] on chains"
verdict chains $faults

# ROUTING LAYERS
set faults {}
set tech [[ord::get_db] getTech]
set signal_top [lindex [split $routing_layers -] 1]
if {$signal_top ne $top_layer} {
  lappend faults "the flow routes signals up to $signal_top, the level's top layer is $top_layer"
}
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set supply_level [[$tech findLayer $top_supply_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_level : $top_level}]
      if {[$layer getRoutingLevel] > $limit} {
        lappend faults "pin [$bterm getName] on [$layer getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $supply_level} {
        lappend faults "supply wire of [$net getName] on [$layer getName]"
        break
      }
    }
  }
}
if {$level eq "tsf_slice"} {
  set supply_pins 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          if {[[$box getTechLayer] getName] eq $top_supply_layer} {
            incr supply_pins
          }
        }
      }
    }
  }
  if {$supply_pins == 0} {
    lappend faults "no supply pins on $top_supply_layer"
  }
}
verdict layers $faults

if {[llength $failures] > 0} {
  puts "FAIL floorplan check: [join $failures {, }]"
  exit 1
}
puts "PASS floorplan check"
