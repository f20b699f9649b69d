set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set out $::env(OUT)
set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/settings/$level.tcl
file mkdir $out

proc read_kit {{corners SS}} {
  global platform threshold_flavours macro_masters block_masters

  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour $threshold_flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
  }
  foreach master $block_masters {
    read_lef $::env(BLOCK_LEF)
  }

  # Up to detailed placement every stage is timed at SS alone. From the clock
  # tree on, hold is repaired at FF too, each corner with its own libraries.
  # The memories have a typical view only, which serves every corner.
  set scoped [expr {[llength $corners] > 1}]
  set ::timing_corners [expr {$scoped ? [string tolower $corners] : {}}]
  if {$scoped} {
    define_corners {*}$::timing_corners
  }
  set ::corner_libraries [dict create]
  foreach corner $corners {
    set files {}
    foreach flavour $threshold_flavours {
      set vt [string map {R RVT L LVT SL SLVT} $flavour]
      foreach group {INVBUF SIMPLE AO OA} {
        lappend files [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] 0]
      }
      lappend files $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    foreach master $macro_masters {
      lappend files $platform/lib/NLDM/$master.lib
    }
    foreach master $block_masters {
      lappend files [string map [list _ss.lib _[string tolower $corner].lib] $::env(BLOCK_LIB)]
    }
    set scope [expr {$scoped ? [list -corner [string tolower $corner]] : {}}]
    foreach file $files {
      read_liberty {*}$scope $file
    }
    dict set ::corner_libraries $corner $files
  }
}

# A constraint that names no object is an error here, not a warning, so that
# a renamed register or port stops the flow instead of silently losing a path.
# Each constraint file picks its mode by sdc_mode, which a file of another
# mode leaves set, so it is cleared before each read.
# Each file read is kept with its mode (none in a session of one mode), so
# that repairs can go through every mode.
proc read_constraints {{sdc ""} {mode ""}} {
  if {$sdc eq ""} {
    set sdc $::env(SDC)
  }
  if {![info exists ::constraint_reads]} {
    set ::constraint_reads [dict create]
  }
  dict set ::constraint_reads $mode $sdc
  unset -nocomplain ::sdc_mode
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    error "constraints: $message"
  }
  set misses [regexp -all -line {STA-(0366|0367|0368|0369|0370|0371|0471)} $text]
  if {$misses > 0} {
    error "constraints: $misses lines name objects that do not exist"
  }
}

proc set_wire_values {} {
  global platform
  source $platform/setRC.tcl
  # Clock nets are routed on M5 and up, whose resistance is far below the
  # kit's default clock estimate.
  set_wire_rc -clock -layer M5
  estimate_from_rules $platform/rcx_patterns.rules
}

proc set_cell_limits {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFHQN* DFFLQN* DFFLQx4*}
}

# Up to detailed placement the flow's own constraints time one corner, with
# the test controls free. With both corners loaded, the modes of sign-off
# take over, each from its own file beside the flow's and at both corners:
# the first gives the scenes named by corner alone, the others add theirs, so
# that repairs see the hold checks of every mode.
proc load_stage {odb {corners SS}} {
  read_kit $corners
  read_db $odb
  if {[llength $corners] > 1} {
    read_modes $corners
  } else {
    read_constraints
  }
  set_wire_values
  set_cell_limits
}

# Commands are left in the first mode. Called again once the tree is built,
# since port budgets follow the tree, and with other modes to add them.
proc read_modes {corners {modes {}}} {
  global level signoff_modes
  if {[llength $modes] == 0} {
    set modes $signoff_modes
  }
  foreach mode $modes {
    set_mode $mode
    set file [expr {$mode eq "flow" ? "$level.sdc" : "${level}_$mode.sdc"}]
    read_constraints [file join [file dirname $::env(SDC)] $file] $mode
    if {$mode eq [lindex $signoff_modes 0]} {
      continue
    }
    foreach corner $corners {
      set scene [string tolower $corner]_$mode
      if {$scene ni [lmap existing [sta::scenes] {$existing name}]} {
        define_scene $scene -mode $mode -liberty [dict get $::corner_libraries $corner]
      }
    }
  }
  set_mode [lindex $signoff_modes 0]
}

proc save_stage {name} {
  global out
  write_db $out/$name.odb
  write_def $out/$name.def
  write_verilog $out/$name.v
}

proc core_box {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  return [list [expr {double([$core xMin]) / $dbu}] [expr {double([$core yMin]) / $dbu}] \
    [expr {double([$core xMax]) / $dbu}] [expr {double([$core yMax]) / $dbu}]]
}

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# The scan flop of the same edge, drive and threshold flavour, with whether
# the plain flop had a true output.
proc scan_twin {master} {
  if {![regexp {^DFF(H|L)Q(N?)(x\d+)_ASAP7_75t_(\w+)$} [$master getName] -> edge negated drive flavour]} {
    return ""
  }
  set twin [[ord::get_db] findMaster SDF${edge}${drive}_ASAP7_75t_$flavour]
  if {$twin eq "NULL"} {
    error "no scan flop for [$master getName]"
  }
  return [list $twin [expr {$negated eq ""}] $flavour]
}

# The grid's generated vias fill the whole crossing on their lower layer, so
# a single cut on a memory's 96 nm M4 supply pin still gets a 96 nm M4 pad,
# four times the minimum width, which the deck forbids (M4.W.3). The memories
# have no layout of their own, so the pad is the only M4 there: cut it back to
# the cut's own height.
proc trim_supply_pads {layer} {
  set trimmed 0
  foreach via [[ord::get_db_block] getVias] {
    if {![$via hasParams]} {
      continue
    }
    set params [$via getViaParams]
    if {[[$params getBottomLayer] getName] ne $layer || [$params getYBottomEnclosure] == 0} {
      continue
    }
    $params setYBottomEnclosure 0
    $via setViaParams $params
    incr trimmed
  }
  puts "supply pads trimmed on $layer: $trimmed vias"
}

proc supply_check {} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial]} {
        incr open
        if {$open <= 10} {
          puts "supply pin not connected: [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open > 0} {
    error "$open supply pins are not connected"
  }
}

# An asynchronous input bounded by set_max_delay alone has no clocked arrival,
# which check_setup counts as unconstrained although its path is timed.
proc bounded_endpoint {name} {
  set pins [get_pins -quiet $name]
  if {[llength $pins] == 0} {
    set pins [get_ports -quiet $name]
  }
  if {[llength $pins] == 0} {
    return 0
  }
  set paths [find_timing_paths -to $pins -path_delay max -group_path_count 1]
  return [expr {[llength $paths] > 0 && abs([get_property [lindex $paths 0] slack]) < 1e9}]
}

# Scan inputs are left open from the swap until stitching; before that their
# SI pins are the only endpoints that may go untimed.
proc timing_check {{open_scan_inputs 0}} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  set text [sta::redirect_string_end]
  set faults {}
  set excused 0
  set bounded 0
  set header ""
  set items 0
  foreach line [split $text "\n"] {
    if {[regexp {^(Warning|Error)} $line]} {
      if {$header ne "" && $items == 0} {
        lappend faults $header
      }
      set header $line
      set items 0
    } elseif {[regexp {^\s+(\S+)} $line -> item]} {
      incr items
      if {$open_scan_inputs && [string match */SI $item]} {
        incr excused
      } elseif {[string match *unconstrained* $header] && [bounded_endpoint $item]} {
        incr bounded
      } else {
        lappend faults "$header $item"
      }
    }
  }
  if {$header ne "" && $items == 0} {
    lappend faults $header
  }
  foreach fault [lrange $faults 0 19] {
    puts "constraint gap: $fault"
  }
  if {[llength $faults] > 0} {
    error "[llength $faults] endpoints or clocks are untimed or unresolved"
  }
  puts "constraints: every endpoint timed ($bounded by a maximum delay alone, $excused open scan inputs before stitching)"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The clock port behind a clock pin, through clock gates and buffers.
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next ""
    foreach pin {CLK A} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary -unique $names]
}

# One row of pins along the south (y = 0) or north edge, or the west or east edge,
# centred at the given coordinate along that edge.
proc place_pin_row {names layer edge centre pitch} {
  suppress_message PPL 70
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set start [expr {$centre - ([llength $names] - 1) * $pitch / 2.0}]
  foreach name $names {
    switch $edge {
      south { set location [list $start 0] }
      north { set location [list $start [expr {double([$die yMax]) / $dbu}]] }
      west  { set location [list 0 $start] }
      east  { set location [list [expr {double([$die xMax]) / $dbu}] $start] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set start [expr {$start + $pitch}]
  }
}

proc insts_of {masters} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $masters [[$inst getMaster] getName]] >= 0} {
      lappend found $inst
    }
  }
  return [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $found]
}

proc fix_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Row pieces narrower than 14 um, such as the channel between two slices,
# cannot hold a tap and are dropped.
proc lay_tracks_and_taps {} {
  global platform macro_halo
  source $platform/openRoad/make_tracks.tcl
  align_tracks_to_rows
  tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14
}

# Every macro lies in the core, on the 1 nm grid, in an allowed orientation,
# placed for good and apart from the others.
proc macro_check {orientations} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set faults 0
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    set orientation [$inst getOrient]
    if {![$inst isFixed]} {
      puts "macro not fixed: $name"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "macro outside the core: $name"
      incr faults
    }
    set allowed [dict get $orientations [[$inst getMaster] getName]]
    if {[lsearch -exact $allowed $orientation] < 0} {
      puts "macro $name in $orientation, allowed $allowed"
      incr faults
    }
    foreach other $boxes {
      lassign $other other_name x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        puts "macros overlap: $name and $other_name"
        incr faults
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {$faults > 0} {
    error "$faults macro placement faults"
  }
  puts "macros: [llength $boxes] placed legally"
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Standard cells, taps included and fill left out, over the core less its
# macros and blocks.
proc report_utilization {} {
  set block [ord::get_db_block]
  set cells 0.0
  set macros 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macros [expr {$macros + [master_area $master]}]
    } elseif {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
      continue
    } else {
      set cells [expr {$cells + [master_area $master]}]
      incr count
    }
  }
  lassign [core_box] x0 y0 x1 y1
  set free [expr {($x1 - $x0) * ($y1 - $y0) - $macros}]
  set utilization [expr {100.0 * $cells / $free}]
  puts [format "utilization: %.1f%% (%d cells, %.0f um2 of cells, %.0f um2 free)" $utilization $count $cells $free]
  return $utilization
}

# Earliest and latest register clock arrival of each clock at each corner
# With hardened blocks, the same again with each block's own tree added at
# its clock pin, which is the skew across the hierarchy.
proc report_clock_insertion {} {
  global block_masters
  set views {{} {}}
  if {[llength $block_masters] > 0} {
    lappend views -include_internal_latency { with the blocks' trees}
  }
  foreach corner [lsearch -all -inline -not [lmap scene [sta::scenes] {$scene name}] *_*] {
    foreach clock [all_clocks] {
      foreach {option label} $views {
        with_output_to_variable text {report_clock_latency -clock $clock -scenes $corner -digits 1 {*}$option}
        if {![regexp {rise -> rise\s+min\s+max.*?\n\s*([-\d.]+)\s+([-\d.]+)\s+latency\s*\n\s*([-\d.]+)\s+skew} $text -> early late skew]} {
          error "no clock latency report for [get_name $clock] at $corner"
        }
        puts [format "clock %s at %s%s: insertion %.1f to %.1f ps, skew %.1f ps" [get_name $clock] $corner $label $early $late $skew]
      }
    }
  }
}

# Worst slack of the registers behind each named path
proc report_named_paths {report} {
  global named_paths
  foreach {name pattern} $named_paths {
    set pins [get_pins -hierarchical $pattern/D]
    if {[llength $pins] == 0} {
      error "no registers match $pattern for $name"
    }
    set path [lindex [find_timing_paths -to $pins -sort_by_slack -group_path_count 1] 0]
    puts [format "path %s: slack %.1f ps, %d registers" $name [get_property $path slack] [llength $pins]]
    report_checks -to $pins -path_delay max -format full -digits 3 >> $report
  }
}

# Figures of a stage for the run table, and its worst paths in the report
proc report_stage {} {
  global out
  set report $out/timing.rpt
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $report
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $report
  foreach corner [lmap scene [sta::scenes] {$scene name}] {
    foreach check {max min} {
      set path [lindex [find_timing_paths -path_delay $check -scenes $corner -sort_by_slack -group_path_count 1] 0]
      puts [format "worst slack %s at %s: %.1f ps" $check $corner [get_property $path slack]]
    }
  }
  report_tns -max -digits 1
  report_tns -min -digits 1
  report_named_paths $report
  report_clock_insertion

  with_output_to_variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  set file [open $report a]
  puts $file $limits
  close $file
  puts "electrical: [regexp -all {VIOLATED} $limits] slew, load or fanout violations"
  report_utilization
  report_design_area
}

# Global routing overflow, which stops the flow
# The router writes its congestion report only where some gcell is congested.
proc report_overflow {} {
  set markers 0
  if {[file exists $::out/congestion.rpt]} {
    set congestion [open $::out/congestion.rpt]
    set markers [regexp -all -line {^violation type: \S+ congestion} [read $congestion]]
    close $congestion
  }
  puts "overflow: $markers congested gcells"
  if {$markers > 0} {
    error "global routing left $markers congested gcells"
  }
}

# The register files leave a strip of M4 open inside their outline at the pin
# edge, and the router dropped vias from M5 onto the pins there, against the
# macros' own M4 supply pins. An M5 cover over each macro's signal pin column
# has it enter every pin on M4 from outside; the covers go once routed.
proc cover_macro_pins {} {
  global macro_masters pin_cover_layer pin_layer_macros pin_cover_depth
  set block [ord::get_db_block]
  set cover_layer [[ord::get_db_tech] findLayer $pin_cover_layer]
  set covers {}
  foreach inst [insts_of $macro_masters] {
    set xs {}
    set ys {}
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $pin_layer_macros} {
            lappend xs [$box xMin] [$box xMax]
            lappend ys [$box yMin] [$box yMax]
          }
        }
      }
    }
    set depth [expr {round($pin_cover_depth * [$block getDbUnitsPerMicron])}]
    set rect [odb::Rect]
    $rect init [expr {[tcl::mathfunc::min {*}$xs] - $depth}] [tcl::mathfunc::min {*}$ys] \
      [expr {[tcl::mathfunc::max {*}$xs] + $depth}] [tcl::mathfunc::max {*}$ys]
    [$inst getTransform] apply $rect
    lappend covers [odb::dbObstruction_create $block $cover_layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
  return $covers
}

proc remove_covers {covers} {
  foreach cover $covers {
    odb::dbObstruction_destroy $cover
  }
}

# TOOL HOOKS
# Two steps have a command of the router's own. The procs below do them in
# plain OpenROAD, and tools/layout_hooks.tcl, where it exists, replaces them.
proc align_tracks_to_rows {} {}

# Estimates of placed and globally routed wires from the kit's extraction
# rules. Plain OpenROAD's estimates take the wire values above, and this does
# nothing.
proc estimate_from_rules {rules} {}

# The router's own extraction, for scripts/correlate_parasitics.tcl alone:
# no stage reads it since layout S8 and T12. Plain OpenROAD's is the
# extractor that extract_routed runs.
proc extract_with_router {} {
  global platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
}

# Evening out a standing clock tree on the wires at hand, with skew bounded
# by MAX_SKEW. Plain OpenROAD has no such step, so the tree stays as built.
proc even_out_clock_tree {max_skew} {
  puts "clock tree: no step to even out a standing tree, so it stays as built"
}

# ROUTED PARASITICS
# Routed wires are timed on the parasitics of OpenROAD's own extractor, the
# one that sign-off runs, with the kit's rules and via resistances
# (flow/scripts/extract.tcl). The router's own extraction of T11 read the
# top's clock up to 18 ps earlier at SS and its hold up to 10 ps better than
# sign-off's extraction of the same database; this one gives the same SPEF
# (run record R20). The stage's database is written as DEF and extracted in
# an OpenROAD session of its own; with a SPEF given, that file is read
# instead. One file serves every corner, as at sign-off.
proc extract_routed {{spef ""}} {
  global out level
  if {$spef eq ""} {
    set def $out/extract.def
    set spef $out/extract.spef
    file delete -force $spef
    write_def $def
    set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 1}]
    set log $out/extract.log
    if {[catch {exec env LEVEL=$level DEF=$def SPEF=$spef openroad -threads $threads -no_splash -exit \
        $::flow_dir/scripts/extract.tcl > $log 2>@1} message]} {
      error "extraction failed ($message); see $log"
    }
    file delete $def
  } elseif {![file exists $spef] || [file size $spef] == 0} {
    error "no parasitics in $spef"
  }
  if {[llength $::timing_corners] > 0} {
    foreach corner $::timing_corners {
      read_spef -corner $corner $spef
    }
  } else {
    read_spef $spef
  }
  puts "parasitics: $spef"
  return $spef
}


# ROUTED REPAIR
# A round of repair on the routed database, timed on the extracted parasitics
# of extract_routed: limits first, then setup where it misses the margin,
# then hold (with -slew_only, limits alone). The clock tree's cells, and
# every cell that the round leaves as it was, stay locked while the new and
# resized cells are legalized; the nets of changed and moved cells lose their
# wires and are routed again, and the result is extracted anew. A round that
# changes nothing routes nothing. Returns the number of cells changed.
# FROZEN CLOCK TREE
# B0 keeps A0's tree: its nets, the cells that drive them and the sinks that
# they clock (registers, clock gates) are set dont_touch, so that no repair
# resizes or rewires them and a slow net of a register is mended by a
# buffer. dont_touch does not stop moves, so the callers lock these cells
# while they repair. Returns the tree's cells and sinks.
proc freeze_clock_tree {} {
  set block [ord::get_db_block]
  set clock_nets {}
  set drivers {}
  set sinks {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    lappend clock_nets [$net getName]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        lappend drivers [$inst getName]
      } else {
        lappend sinks [$inst getName]
      }
    }
  }
  set drivers [lsort -unique $drivers]
  set sinks [lsort -unique $sinks]
  set_dont_touch [get_nets $clock_nets]
  set_dont_touch [get_cells [lsort -unique [concat $drivers $sinks]]]
  set ::frozen_clock_nets $clock_nets
  set ::frozen_clock_cells [lsort -unique [concat $drivers $sinks]]
  puts "frozen: [llength $clock_nets] clock nets, [llength $drivers] clock cells, [llength $sinks] clock sinks"
  return $::frozen_clock_cells
}

# HELD CLOCK WIRES
# The router moves wires of dont_touch nets to make way for new ones (at the
# top's first B0 ECO with frozen sinks, 5 of 624 clock nets near new buffers).
# While it routes, each frozen clock net is made special and its shapes are
# copied into special wires, which it only routes around. The copies go
# again, and the nets are plain, before anything is extracted or timed.
proc hold_clock_wires {} {
  if {![info exists ::frozen_clock_nets]} {
    return {}
  }
  set block [ord::get_db_block]
  set held {}
  set shape [odb::dbShape]
  foreach name $::frozen_clock_nets {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $special [$shape getTechVia] $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    $net setSpecial
    lappend held $net $special
  }
  puts "held: [expr {[llength $held] / 2}] clock nets as special wires"
  return $held
}

proc release_clock_wires {held} {
  foreach {net special} $held {
    odb::dbSWire_destroy $special
    $net clearSpecial
  }
}

# The nets of changed cells lose their wires, so that the router lays them
# again. A frozen net is never among them, since none of its cells may
# change.
proc unroute_touched {nets} {
  foreach net $nets {
    if {[$net isDoNotTouch]} {
      error "net [$net getName] is frozen, but a cell on it was changed"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# CLOCK SLEW
# B0 keeps A0's tree under a 65 ps limit, and repair_design leaves clock nets
# alone, so A0's routed slew session mends every clock net whose slowest load
# reads over clock_slew_limit: its driver takes the next size of its own
# flavour, and a driver that has none gets a clock buffer halfway to the slow
# loads. The tree stage aims lower, but its estimate can miss a routed net
# (T16: 66.7 ps at the end of a 100 um balancing wire from a BUFx24 behind
# the merger's output gate).
proc next_size_up {cell} {
  if {![regexp {_ASAP7_75t_(\w+)$} [get_name $cell] -> flavour]} {
    return ""
  }
  set area [get_property $cell area]
  set best ""
  foreach other [sta::find_equiv_cells $cell] {
    if {![string match *_ASAP7_75t_$flavour [get_name $other]] || [get_property $other dont_use]} {
      continue
    }
    set other_area [get_property $other area]
    if {$other_area > $area && ($best eq "" || $other_area < [get_property $best area])} {
      set best $other
    }
  }
  return $best
}

proc mend_clock_slew {limit buffer} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set mended 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set worst 0.0
    set slow_pins {}
    foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == input"] {
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      set worst [expr {max($worst, $slew)}]
      if {$slew > $limit} {
        lappend slow_pins $pin
      }
    }
    set driver [driver_of $net]
    if {$worst <= $limit || $driver eq "" || [[[$driver getInst] getMaster] isBlock]} {
      continue
    }
    incr mended
    set inst [get_cells [[$driver getInst] getName]]
    set bigger [next_size_up [get_lib_cells -of_objects $inst]]
    if {$bigger ne ""} {
      puts [format "clock slew: %s %.1f ps, driver %s to %s" [$net getName] $worst [get_name $inst] [get_name $bigger]]
      replace_cell $inst $bigger
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    set loads_x 0.0
    set loads_y 0.0
    foreach pin $slow_pins {
      lassign [[[$block findITerm [get_full_name $pin]] getInst] getLocation] load_x load_y
      set loads_x [expr {$loads_x + $load_x}]
      set loads_y [expr {$loads_y + $load_y}]
    }
    set count [llength $slow_pins]
    set location [list [expr {($x + $loads_x / $count) / 2.0 / $dbu}] [expr {($y + $loads_y / $count) / 2.0 / $dbu}]]
    puts [format "clock slew: %s %.1f ps, driver %s at its largest, %s at %.1f %.1f for %d loads" [$net getName] \
      $worst [get_name $inst] $buffer {*}$location $count]
    insert_buffer -buffer_cell $buffer -load_pins $slow_pins -location $location \
      -buffer_name clock_slew -net_name clock_slew
    [[$block findITerm [get_full_name [lindex $slow_pins 0]]] getNet] setSigType CLOCK
  }
  return $mended
}

proc repair_on_extraction {args} {
  set slew_only [expr {"-slew_only" in $args}]
  set options [dict merge {-setup_margin 0 -hold_margin 0 -design_args {} -hold_args {} -setup_args {} -clock_slew {}} \
    [lsearch -all -inline -not $args -slew_only]]
  set block [ord::get_db_block]
  set start [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
      continue
    }
    dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getInst] setPlacementStatus LOCKED
      }
    }
  }
  if {[info exists ::frozen_clock_cells]} {
    foreach name $::frozen_clock_cells {
      [$block findInst $name] setPlacementStatus LOCKED
    }
  }

  global_route -start_incremental
  # Limits are repaired in every mode read: repair_design reads the mode of
  # commands alone, and the test controls' nets show their slew only in a
  # mode that leaves them free.
  set modes [expr {[info exists ::constraint_reads] ? [dict keys $::constraint_reads] : {}}]
  foreach mode $modes {
    if {$mode ne ""} {
      set_mode $mode
    }
    repair_design {*}[dict get $options -design_args]
  }
  if {[llength $modes] == 0} {
    repair_design {*}[dict get $options -design_args]
  } elseif {[lindex $modes 0] ne ""} {
    set_mode [lindex $modes 0]
  }
  if {[dict get $options -clock_slew] ne ""} {
    mend_clock_slew {*}[dict get $options -clock_slew]
  }
  if {!$slew_only} {
    if {[sta::worst_slack -max] < [dict get $options -setup_margin]} {
      repair_timing -setup -setup_margin [dict get $options -setup_margin] {*}[dict get $options -setup_args]
    }
    repair_timing -hold -hold_margin [dict get $options -hold_margin] {*}[dict get $options -hold_args]
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name] && [lindex [dict get $start $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement

  set added 0
  set resized 0
  set moved 0
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock] || ([$inst isFixed] && ![dict exists $start $name])} {
      continue
    }
    if {![dict exists $start $name]} {
      incr added
    } else {
      lassign [dict get $start $name] master x y status
      $inst setPlacementStatus $status
      if {$master ne [[$inst getMaster] getName]} {
        incr resized
      } elseif {[$inst getLocation] eq [list $x $y]} {
        continue
      } else {
        incr moved
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  puts "routed repair: $added added, $resized resized, $moved moved; [dict size $touched] nets routed again"
  if {$added + $resized + $moved == 0} {
    global_route -end_incremental
    return 0
  }
  unroute_touched [dict values $touched]
  set held [hold_clock_wires]
  global_route -end_incremental
  detailed_route
  release_clock_wires $held
  extract_routed
  return [expr {$added + $resized + $moved}]
}

set hooks [file join $flow_dir .. tools layout_hooks.tcl]
if {[file exists $hooks]} {
  source $hooks
}
