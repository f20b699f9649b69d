set platform $::env(FLOW_HOME)/platforms/asap7
set root [file normalize [file dirname [info script]]/..]
set level $::env(LEVEL)
source $root/flow/settings/$level.tcl

# A named input that is missing stops the check, which then fails.
proc input_file {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    error "input $variable is not set"
  }
  return [input_file_in $::env($variable)]
}

proc input_file_in {path} {
  if {![file readable $path] || [file size $path] == 0} {
    error "input $path is missing or empty"
  }
  return $path
}

proc read_level_lef {} {
  global platform threshold_flavours macro_masters block_masters

  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour $threshold_flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
  }
  if {[llength $block_masters] > 0} {
    read_lef [input_file BLOCK_LEF]
  }
}

# Liberty of every flavour and group at one corner, SS, TT or FF.
proc read_level_liberty {corner {scene ""}} {
  global platform threshold_flavours macro_masters

  set option {}
  if {$scene ne ""} {
    set option [list -corner $scene]
  }
  foreach flavour $threshold_flavours {
    set vt [string map {R RVT L LVT SL SLVT} $flavour]
    foreach group {INVBUF SIMPLE AO OA} {
      set files [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]]
      read_liberty {*}$option [lindex $files 0]
    }
    read_liberty {*}$option $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }

  # The memories have a typical view only, read at every corner.
  foreach master $macro_masters {
    read_liberty {*}$option $platform/lib/NLDM/$master.lib
  }
}

proc read_level_def {} {
  read_level_lef
  read_def [input_file DEF]
  apply_edit
}

# A bad case under tests/cases/reports_bad edits the design after loading.
proc apply_edit {} {
  if {[info exists ::env(EDIT)] && $::env(EDIT) ne ""} {
    puts "edit: $::env(EDIT)"
    uplevel #0 [list source $::env(EDIT)]
  }
}

# Standard cells that carry logic, tie cells included: no taps, fill, decap
# or macros.
proc logic_insts {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
      continue
    }
    lappend found $inst
  }
  if {[llength $found] == 0} {
    error "no standard cells in the design"
  }
  return $found
}

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc figure {name value} {
  puts "FIGURE $::level $name $value"
}

proc verdict {check faults} {
  foreach fault [lrange $faults 0 19] {
    puts "  $fault"
  }
  if {[llength $faults] == 0} {
    puts "PASS $::level $check"
  } else {
    puts "FAIL $::level $check: [llength $faults] faults"
    lappend ::failures $check
  }
}

proc finish {name} {
  if {[llength $::failures] > 0} {
    puts "FAIL $::level $name: [join $::failures {, }]"
    exit 1
  }
  puts "PASS $::level $name"
}

set failures {}
