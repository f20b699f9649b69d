source [file dirname [info script]]/design_reports.tcl

# B0 ECO SIZE
# Endpoints and nets are joined over the modes. The ECO may add or move at
# most 3% of a level's standard cells, and every endpoint or net costs one
# cell at least.
set out $::env(ECO_DIR)
set cap_pct 3.0
set hold_target_ps $::env(HOLD_SLACK_PS)
set slew_target_ps 65.0
set slew_limit_ps 90.0

set file [open [input_file_in $out/$level.cells]]
set cells [string trim [read $file]]
close $file

set hold [dict create]
set nets [dict create]
set clock_nets [dict create]
foreach mode $::env(MODES) {
  set file [open [input_file_in $out/$level.$mode.txt]]
  set lines [split [read $file] "\n"]
  if {[lindex $lines 0] ne "mode $mode"} {
    close $file
    error "$out/$level.$mode.txt is not the list of mode $mode"
  }
  foreach line [lrange $lines 1 end] {
    if {$line eq ""} {
      continue
    }
    if {![regexp {^(hold|net|clock_net) (\S+) (\S+)$} $line -> kind name value]} {
      close $file
      error "line not understood in $out/$level.$mode.txt: $line"
    }
    set table [dict get {hold hold net nets clock_net clock_nets} $kind]
    if {$kind eq "hold"} {
      set worse [expr {![dict exists [set $table] $name] || $value < [dict get [set $table] $name]}]
    } else {
      set worse [expr {![dict exists [set $table] $name] || $value > [dict get [set $table] $name]}]
    }
    if {$worse} {
      dict set $table $name $value
    }
  }
  close $file
}

# Nets above 90 ps already miss A0's limit and are listed apart.
set b0_nets 0
set a0_nets {}
dict for {name slew} $nets {
  if {$slew <= $slew_limit_ps} {
    incr b0_nets
  } else {
    lappend a0_nets [format "%s %.1f ps" $name $slew]
  }
}
set clock_list {}
dict for {name slew} $clock_nets {
  lappend clock_list [format "%s %.1f ps" $name $slew]
}

set cap [expr {int(floor($cells * $cap_pct / 100.0))}]
set count [expr {[dict size $hold] + $b0_nets}]
puts [format "base: %d standard cells, without taps, fill, decap and macros" $cells]
puts [format "hold endpoints under %.0f ps: %d" $hold_target_ps [dict size $hold]]
puts [format "data nets from %.0f to %.0f ps: %d" $slew_target_ps $slew_limit_ps $b0_nets]
puts [format "data nets above %.0f ps (A0 misses): %d" $slew_limit_ps [llength $a0_nets]]
foreach net [lrange [lsort $a0_nets] 0 9] {
  puts "  A0 $net"
}
puts [format "clock nets above %.0f ps: %d" $slew_target_ps [llength $clock_list]]
foreach net [lrange [lsort $clock_list] 0 19] {
  puts "  clock $net"
}
figure eco_hold_endpoints [dict size $hold]
figure eco_slew_nets $b0_nets
figure eco_slew_nets_over_limit [llength $a0_nets]
figure eco_clock_nets [llength $clock_list]
figure eco_cells $count
figure eco_cap_cells $cap
figure eco_base_cells $cells
figure eco_pct [format %.2f [expr {100.0 * $count / $cells}]]

set faults {}
if {$count > $cap} {
  lappend faults "ECO needs at least $count cells, above the cap of $cap (3% of $cells)"
}
if {[llength $clock_list] > 0} {
  lappend faults "[llength $clock_list] clock nets above 65 ps, which the frozen tree keeps"
}
if {$::env(CLOCKS) ne "propagated"} {
  lappend faults "clock nets and hold against a built tree not measured: clocks are ideal before the tree"
}
verdict eco_count $faults
finish eco_count
