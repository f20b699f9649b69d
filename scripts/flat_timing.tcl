source [file dirname [info script]]/design_reports.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set run $mode/$corner
set skew_limit_ps 100.0
set insertion_budget_ps 250.0

# DESIGN
# The top's netlist holds each slice as an instance of the slice module,
# which the slice's own netlist defines, so the link is flat.
read_level_liberty $corner
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_verilog [input_file TOP_NETLIST]
read_verilog [input_file SLICE_NETLIST]
link_design tsf_top
set slices [get_cells -filter ref_name==tsf_slice *]
if {[llength $slices] != 4} {
  error "[llength $slices] slice instances linked, not 4"
}

# Only the kit's taps and fill may stay unlinked.
foreach cell [get_cells -hierarchical *] {
  set reference [get_property $cell ref_name]
  if {![regexp {^(TAPCELL|FILLER)} $reference] && [get_lib_cells -quiet */$reference] eq "" && $reference ne "tsf_slice"} {
    error "[get_full_name $cell] of $reference has no timing view"
  }
}

# CONSTRAINTS
set clock_tree_built [expr {$::env(CLOCKS) eq "propagated"}]
set sdc_mode $mode
read_sdc [input_file SDC]
if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
} else {
  unset_propagated_clock [all_clocks]
}
apply_edit
set propagated [get_property [get_clocks clk] is_propagated]
if {$propagated} {
  puts "NOTE $run: clocks propagated through the trees"
} else {
  puts "NOTE $run: placed databases without a clock tree, so clocks are ideal"
}

# PARASITICS
# One file for the top and one for the slice master, read once for each copy.
read_spef [input_file TOP_SPEF]
foreach slice $slices {
  read_spef -path [get_full_name $slice] [input_file SLICE_SPEF]
}
puts "NOTE $run: parasitics from $::env(TOP_SPEF) and $::env(SLICE_SPEF) ($::env(PARASITICS))"

# Every driver must be annotated from extracted parasitics. The placement
# estimate leaves some nets out (tie cells, clock gate outputs and a few
# buffers), so there the count is printed only. A driver whose net has no
# load has no wire to extract (adder carry outputs and memory read bits left
# open), so it is counted apart.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "parasitic annotation report not understood:\n$annotation"
}
set unannotated 0
set open_drivers 0
set section none
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} {
    continue
  }
  set name [string trim $line]
  if {$name eq "" || $section ne "unannotated"} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  if {$driver eq ""} {
    error "driver $name of the annotation report not found"
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net ne "" && ([llength [get_pins -quiet -of_objects $net -filter "direction==input"]] > 0 ||
                     [llength [get_ports -quiet -of_objects $net -filter "direction==output"]] > 0)} {
    incr unannotated
  } else {
    incr open_drivers
  }
}
if {$unannotated + $open_drivers != $listed} {
  error "$listed unannotated drivers reported, [expr {$unannotated + $open_drivers}] read"
}
figure unannotated_drivers/$run $unannotated
figure open_drivers/$run $open_drivers
figure partially_annotated_drivers/$run $partial
set faults {}
if {$::env(PARASITICS) eq "extracted"} {
  if {$unannotated > 0 || $partial > 0} {
    lappend faults "$unannotated drivers without parasitics and $partial in part"
  }
} else {
  puts "NOTE $run: $unannotated drivers without estimates, $partial in part, timed by pin loads alone"
}
verdict annotation/$run $faults

# SLACK
proc report_number {command pattern} {
  sta::redirect_string_begin
  {*}$command
  set text [sta::redirect_string_end]
  if {![regexp $pattern $text -> value]} {
    error "no figure in the report of '$command': $text"
  }
  return $value
}

set faults {}
foreach {check side} {setup max hold min} {
  set wns [report_number [list report_worst_slack -$side -digits 2] {worst slack \S+ (\S+)}]
  set tns [report_number [list report_tns -$side -digits 2] {tns \S+ (\S+)}]
  figure ${check}_wns_ps/$run $wns
  figure ${check}_tns_ps/$run $tns
  if {$wns < 0} {
    lappend faults "$check WNS $wns ps, TNS $tns ps"
  }
}
verdict slack/$run $faults

# CLOCK SKEW AND SLICE INSERTION DELAY
# The skew of clk is taken between registers joined by a path, across both
# levels, without the uncertainty that the report adds to it. The spread of
# arrivals over every clk register is printed beside it.
proc clock_skew {side} {
  sta::redirect_string_begin
  report_clock_skew -$side -clock clk -digits 2
  set text [sta::redirect_string_end]
  if {![regexp "(\\S+) $side skew" $text -> total] || ![regexp {(\S+) clock uncertainty} $text -> uncertainty]} {
    error "clock skew report not understood: $text"
  }
  puts $text
  return [expr {abs($total) - abs($uncertainty)}]
}

set faults {}
if {$propagated} {
  # The top's tree reaches each slice's clock gate early by the slice's
  # insertion delay, so the gates' enable checks are left out of the judged
  # skew, which is between flip-flops. The figure with them is printed too.
  foreach side {setup hold} {
    figure clock_skew_with_gates_${side}_ps/$run [format %.2f [clock_skew $side]]
  }
  set gates [get_cells -quiet -hierarchical -filter {ref_name=~ICG*}]
  if {[llength $gates] > 0} {
    set_disable_timing -from CLK -to ENA $gates
    set_disable_timing -from CLK -to SE $gates
  }
  foreach side {setup hold} {
    set skew [clock_skew $side]
    figure clock_skew_${side}_ps/$run [format %.2f $skew]
    if {$skew > $skew_limit_ps} {
      lappend faults [format "clk %s skew %.2f ps, above %.0f ps" $side $skew $skew_limit_ps]
    }
  }
  if {[llength $gates] > 0} {
    unset_disable_timing -from CLK -to ENA $gates
    unset_disable_timing -from CLK -to SE $gates
  }

  set arrivals [dict create]
  foreach pin [all_registers -clock clk -clock_pins] {
    set name [get_full_name $pin]
    set owner top
    foreach slice $slices {
      if {[string first "[get_full_name $slice]/" $name] == 0} {
        set owner [get_full_name $slice]
      }
    }
    dict lappend arrivals $owner [get_property $pin arrival_max_rise]
  }
  set all_arrivals [lsort -real [concat {*}[dict values $arrivals]]]
  figure clock_arrival_spread_ps/$run [format %.1f [expr {[lindex $all_arrivals end] - [lindex $all_arrivals 0]}]]

  foreach slice $slices {
    set name [get_full_name $slice]
    if {![dict exists $arrivals $name]} {
      error "no clk registers found in $name"
    }
    set root_arrival [get_property [get_pins $name/clk] arrival_max_rise]
    set inside [lsort -real [dict get $arrivals $name]]
    set first [expr {[lindex $inside 0] - $root_arrival}]
    set last [expr {[lindex $inside end] - $root_arrival}]
    puts [format "insertion %s: %.1f to %.1f ps from its clock pin over %d registers (budget %.0f ps)" \
      $name $first $last [llength $inside] $insertion_budget_ps]
    figure insertion_ps/$name/$run [format %.1f $last]
  }
} else {
  # A figure that cannot be measured is a miss, not a pass.
  lappend faults "clock skew and slice insertion delay not measured: clocks are ideal before the tree"
}
verdict skew/$run $faults

# PATHS ACROSS THE SLICE BOUNDARY
foreach slice $slices {
  set name [get_full_name $slice]
  foreach {direction label} {input into output "out of"} {
    set pins [get_pins -filter "direction==$direction" $name/*]
    set pins [lsearch -all -inline -not -regexp [lmap pin $pins {get_full_name $pin}] {/(clk|ring_clk)$}]
    foreach {check side} {setup max hold min} {
      set path [lindex [find_timing_paths -through [get_pins $pins] -path_delay $side -group_path_count 1 -sort_by_slack] 0]
      if {$path eq ""} {
        error "no $check path $label $name"
      }
      puts [format "crossing %s %s %s: slack %.2f ps from %s to %s" $check $label $name [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      figure crossing_${check}_ps/$name/[lindex $label 0]/$run [format %.2f [get_property $path slack]]
    }
  }
}

set all_crossing {}
foreach slice $slices {
  lappend all_crossing {*}[get_pins -filter "direction==input" [get_full_name $slice]/disp_*]
}
report_checks -through $all_crossing -path_delay max -format full_clock_expanded -digits 2
report_checks -through $all_crossing -path_delay min -format full_clock_expanded -digits 2

finish flat_timing/$run
