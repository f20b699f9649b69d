source [file dirname [info script]]/../flow/scripts/load.tcl

set mode $::env(MODE)
set sdc $::env(SDC)
set checking [info exists ::env(REFERENCE)]

# PLAIN FORM
# A hand-off file reads no other file and names nothing but ports, leaf pins,
# clocks and library cells, so that it reads the same without this machine.
set faults {}
proc fault {message} {
  lappend ::faults $message
  puts "  $message"
}

set handle [open $sdc]
set text [read $handle]
close $handle
if {$checking} {
  set number 0
  foreach line [split $text "\n"] {
    incr number
    if {[regexp {^\s*(source|read_sdc|include|package|load)\s} $line]} {
      fault "line $number reads another file: $line"
    }
    if {[string first /opt $line] >= 0} {
      fault "line $number names a path of this machine: $line"
    }
  }
  set allowed {get_ports get_pins get_clocks get_lib_cells current_design list}
  set others [dict create]
  foreach {match command} [regexp -all -inline {\[\s*([A-Za-z_][\w:]*)[\s\]]} $text] {
    if {$command ni $allowed} {
      dict incr others $command
    }
  }
  dict for {command count} $others {
    fault "names objects with $command, $count times"
  }
}

# DESIGN AT EVERY CORNER
# One file serves every corner, so the port budgets' reference registers are
# chosen against the mean clock arrival at SS, TT and FF together.
set corners {SS TT FF}
read_kit $corners
read_db $::env(IN)

proc read_parasitics {} {
  foreach corner $::corners {
    read_spef -corner [string tolower $corner] $::env(SPEF_$corner)
  }
}
read_parasitics

# CONSTRAINTS
# Read as sign-off reads them: built tree, propagated clocks, and the
# parasitics read again once the budgets are set, since a load set earlier
# is timed wrongly until then.
set clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
read_parasitics

# LEAF PINS
if {$checking} {
  set block [ord::get_db_block]
  set pins [lsort -unique [regexp -all -inline {get_pins \{[^\}]*\}} $text]]
  set named [regexp -all {get_pins} $text]
  set parsed [regexp -all {get_pins \{[^\}]*\}} $text]
  if {$named != $parsed} {
    fault "[expr {$named - $parsed}] get_pins queries not in the form {instance/pin}"
  }
  foreach query $pins {
    regexp {get_pins \{([^\}]*)\}} $query -> name
    set instance [string range $name 0 [expr {[string last / $name] - 1}]]
    if {$instance eq "" || [$block findInst $instance] eq "NULL"} {
      fault "$name is not a pin of a leaf instance"
    }
  }
}

# FACTS
# Clocks, the arrival at every input and the required time at every output
# at each corner, which carry the port delays with their reference pins, and
# the constant on every port.
proc by_name {objects} {
  set named [dict create]
  foreach object $objects {
    dict set named [get_full_name $object] $object
  }
  return [lsort -dictionary -stride 2 -index 0 $named]
}

# The timer's messages from its first update land in whichever report comes
# first, so they are left out.
proc report_lines {text} {
  return [lsearch -all -inline -not -regexp [split [string trim $text] "\n"] {^\[(INFO|WARNING|ERROR) }]
}

set facts {}
foreach {name clock} [by_name [all_clocks]] {
  set sources [lsort [lmap pin [$clock sources] {get_full_name $pin}]]
  lappend facts "clock $name period [$clock period] waveform [$clock waveform] sources $sources propagated [$clock is_propagated]"
}
set scenes [lmap scene [sta::scenes] {$scene name}]
foreach {direction command} {inputs report_arrival outputs report_required} {
  foreach {name port} [by_name [all_$direction]] {
    with_output_to_variable constant {report_constant $port}
    lappend facts "constant [join [report_lines $constant]]"
    foreach scene $scenes {
      with_output_to_variable times {$command -scene $scene -digits 4 $port}
      foreach line [report_lines $times] {
        lappend facts "$command $name $scene $line"
      }
    }
  }
}

if {!$checking} {
  set handle [open $::env(FACTS) w]
  puts $handle [join $facts "\n"]
  close $handle
  puts "NOTE $level $mode: [llength $facts] facts of the constraints written to $::env(FACTS)"

  # The driving cell is written with the library of the first corner, which
  # a session at another corner cannot find, so the option is dropped as in
  # the committed constraints.
  write_sdc $::env(PLAIN)
  set handle [open $::env(PLAIN)]
  set written [read $handle]
  close $handle
  regsub -all -line {^(set_driving_cell) -library \S+ } $written {\1 } written
  set handle [open $::env(PLAIN) w]
  puts -nonewline $handle $written
  close $handle
  puts "NOTE $level $mode: plain constraints written to $::env(PLAIN)"
  exit
}

# SAME AS THE COMMITTED CONSTRAINTS
set handle [open $::env(REFERENCE)]
set reference [split [string trimright [read $handle] "\n"] "\n"]
close $handle
set counts [dict create]
foreach fact $reference {
  dict incr counts $fact
}
foreach fact $facts {
  dict incr counts $fact -1
}
set differences 0
dict for {fact count} $counts {
  if {$count == 0} {
    continue
  }
  incr differences
  if {$differences <= 10} {
    fault [expr {$count > 0 ? "committed only: $fact" : "plain only: $fact"}]
  }
}
if {$differences > 10} {
  fault "[expr {$differences - 10}] more facts differ"
}

if {[llength $faults] > 0} {
  puts "FAIL $level $mode handoff_sdc: [llength $faults] faults in $sdc"
  exit 1
}
puts "PASS $level $mode handoff_sdc: [llength $facts] facts as the committed constraints give them, [llength $pins] leaf pins"
