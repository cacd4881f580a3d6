# Hand-off abstract and timing views read back

set level $::env(LEVEL)
set handoff $::env(HANDOFF_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set lef_file [expr {[info exists ::env(LEF)] ? $::env(LEF) : "$handoff/$level.lef"}]
set liberty_files [expr {[info exists ::env(LIBERTY)] ? $::env(LIBERTY) \
  : [lmap corner {SS TT FF} {expr {"$handoff/${level}_$corner.lib"}}]}]
set result_file [expr {[info exists ::env(RESULT)] ? $::env(RESULT) : "$handoff/readback/$level.views.txt"}]
set mixed_runs [expr {[info exists ::env(MIXED_RUNS)] && $::env(MIXED_RUNS) eq "1"}]
set failures 0

file mkdir [file dirname $result_file]
set results [open $result_file w]

proc record {ok kind file detail} {
  global results failures
  set line "[expr {$ok ? "PASS" : "FAIL"}] $kind [file tail $file]: $detail"
  puts "handoff: $line"
  puts $results $line
  flush $results
  if {!$ok} {
    incr failures
  }
}

proc finish {} {
  global results failures
  close $results
  exit [expr {$failures ? 1 : 0}]
}

# Signal pins of a LEF master, bit by bit
proc lef_pins {master} {
  set names {}
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      lappend names [$term getName]
    }
  }
  return [lsort $names]
}

# Signal pins of a Liberty cell, with buses split into bits
proc liberty_pins {cell} {
  set names {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_pwr_gnd]} {
      continue
    }
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        lappend names [[$members next] name]
      }
      $members finish
    } else {
      lappend names [$port name]
    }
  }
  $ports finish
  return [lsort $names]
}

# Names in one list and not the other, a few of each
proc difference {first second} {
  set only_first [lmap name $first {expr {$name in $second ? [continue] : $name}}]
  set only_second [lmap name $second {expr {$name in $first ? [continue] : $name}}]
  return "[llength $only_first] only in the LEF ([lrange $only_first 0 4]),\
    [llength $only_second] only in the Liberty ([lrange $only_second 0 4])"
}

# Read the abstract
set lef_pins {}
if {[catch {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $lef_file
  set master [[ord::get_db] findMaster $level]
  if {$master eq "NULL"} {
    error "no macro $level"
  }
  set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  set lef_pins [lef_pins $master]
  set supplies [lmap term [$master getMTerms] {expr {[$term getSigType] in {POWER GROUND} ? [$term getName] : [continue]}}]
  if {![$master isBlock] || ![llength $lef_pins] || [lsort $supplies] ne {VDD VSS}} {
    error "class [$master getType], [llength $lef_pins] signal pins, supply pins [lsort $supplies]"
  }
  set size [format "%.3f x %.3f um" [expr {[$master getWidth] / $dbu}] [expr {[$master getHeight] / $dbu}]]
} message]} {
  record 0 lef $lef_file "read_lef: $message"
  finish
}
record 1 lef $lef_file "block $level, $size, [llength $lef_pins] signal pins, VDD and VSS"

# Read each corner's timing model and match its pins to the abstract
foreach liberty_file $liberty_files {
  if {[catch {
    set library_name "${level}_[lindex [split [file rootname [file tail $liberty_file]] _] end]"
    read_liberty $liberty_file
    set library [sta::find_liberty $library_name]
    if {$library eq "NULL"} {
      error "no library $library_name"
    }
    set cell [$library find_liberty_cell $level]
    if {$cell eq "NULL"} {
      error "no cell $level in $library_name"
    }
    set pins [liberty_pins $cell]
  } message]} {
    record 0 liberty $liberty_file "read_liberty: $message"
    continue
  }
  if {$pins ne $lef_pins} {
    record 0 liberty $liberty_file "pins differ from [file tail $lef_file]: [difference $lef_pins $pins]"
    continue
  }
  record 1 liberty $liberty_file "library $library_name, cell $level, [llength $pins] pins as in [file tail $lef_file]"
}

# The top's database must hold the slice that is handed off, else the top's GDS and views belong to another one
if {$level eq "pre_top"} {
  set slice_lef [expr {[info exists ::env(SLICE_LEF)] ? $::env(SLICE_LEF) : "$handoff/pre_slice.lef"}]
  set top_db [expr {[info exists ::env(TOP_DB)] ? $::env(TOP_DB) : "$::env(BUILD_ROOT)/pre_top/final.odb"}]
  if {[catch {
    read_lef $slice_lef
    set slice [[ord::get_db] findMaster pre_slice]
    set db [odb::dbDatabase_create]
    odb::read_db $db $top_db
    set placed [$db findMaster pre_slice]
    if {$slice eq "NULL" || $placed eq "NULL"} {
      error "pre_slice missing from [expr {$slice eq "NULL" ? $slice_lef : $top_db}]"
    }
    set handed [list [$slice getWidth] [$slice getHeight] [lef_pins $slice]]
    set used [list [$placed getWidth] [$placed getHeight] [lef_pins $placed]]
    set detail [format "pre_slice in %s is %.3f x %.3f um, %d pins; in %s %.3f x %.3f um, %d pins" \
      [file tail $top_db] [expr {[lindex $used 0] / $dbu}] [expr {[lindex $used 1] / $dbu}] [llength [lindex $used 2]] \
      [file tail $slice_lef] [expr {[lindex $handed 0] / $dbu}] [expr {[lindex $handed 1] / $dbu}] [llength [lindex $handed 2]]]
  } message]} {
    record 0 slice $top_db "cannot compare with $slice_lef: $message"
    finish
  }
  if {$used eq $handed} {
    record 1 slice $top_db $detail
  } elseif {$mixed_runs} {
    # Accepted on the command line: the manifest then names both runs
    puts "handoff: MIXED slice [file tail $top_db]: $detail"
    puts $results "MIXED slice [file tail $top_db]: $detail"
  } else {
    record 0 slice $top_db "$detail (MIXED_RUNS=1 accepts a top built on another slice)"
  }
}

finish
