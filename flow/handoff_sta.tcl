# Hand-off netlist, parasitics and constraints read back in sta

proc env_or {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

set level $::env(LEVEL)
set corner $::env(CORNER)
set mode [env_or MODE func]
set handoff $::env(HANDOFF_DIR)
set netlist [env_or NETLIST $handoff/$level.logic.v]
set sdc [env_or SDC $handoff/$level.$mode.sdc]
set spef [env_or SPEF $handoff/$level.spef]
set slice_liberty [env_or SLICE_LIBERTY $handoff/pre_slice_$corner.lib]
set result_file [env_or RESULT $handoff/readback/$level.sta_${corner}_$mode.txt]
set report_file [env_or REPORT $handoff/logs/$level.sta_${corner}_$mode.rpt]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set label "$level $corner $mode"
sta::set_thread_count [expr {min(4, [env_or THREADS 4])}]

file mkdir [file dirname $result_file] [file dirname $report_file]
set results [open $result_file w]

proc record {ok kind detail} {
  global results label
  set line "[expr {$ok ? "PASS" : "FAIL"}] $kind $label: $detail"
  puts "handoff: $line"
  puts $results $line
  close $results
  exit [expr {$ok ? 0 : 1}]
}

proc progress {text} {
  global label
  puts "handoff: $label: $text"
}

# Run a script and return its messages; an error carries them along
proc captured {script} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $script} result]
  set messages [sta::redirect_string_end]
  if {$code} {
    error "$result [lrange [split $messages \n] 0 4]"
  }
  return $messages
}

proc warnings {messages} {
  return [regexp -all -inline -line {^Warning.*$} $messages]
}

# A driver without loads has nothing to extract
proc has_loads {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    return 1
  }
  set found 0
  set others [$pin connected_pin_iterator]
  while {[$others has_next]} {
    set other [$others next]
    if {$other ne $pin && [$other is_load] && ![$other is_hierarchical]} {
      set found 1
      break
    }
  }
  $others finish
  return $found
}

# Cells of the corner: every flavour, the SRAMs' single view, and the slice's view at the top
set libraries {}
foreach tag {RVT LVT SLVT} {
  lappend libraries \
    $lib_dir/asap7sc7p5t_AO_${tag}_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${tag}_${corner}_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${tag}_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${tag}_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${tag}_${corner}_nldm_220123.lib
}
lappend libraries $lib_dir/fakeram7_128x64.lib $lib_dir/fakeram7_256x32.lib
if {$level eq "pre_top"} {
  lappend libraries $slice_liberty
}
foreach file [concat $libraries [list $netlist $sdc $spef]] {
  if {![file readable $file]} {
    record 0 sta "missing $file"
  }
}

# Link the netlist; an unknown cell is an error, not a black box
if {[catch {
  captured {
    foreach library $libraries {
      read_liberty $library
    }
  }
  set messages [captured {
    read_verilog $netlist
    link_design -no_black_boxes $level
  }]
} message]} {
  record 0 netlist "[file tail $netlist]: $message"
}
if {[llength [warnings $messages]]} {
  record 0 netlist "[file tail $netlist]: [llength [warnings $messages]] warnings in the link: [lindex [warnings $messages] 0]"
}
progress "linked [file tail $netlist], [sta::network_leaf_instance_count] cells"

# Constraints; an object that matches nothing is a warning, and fails here
if {[catch {
  set messages [captured {
    read_sdc $sdc
  }]
} message]} {
  record 0 sdc "[file tail $sdc]: $message"
}
if {[llength [warnings $messages]]} {
  record 0 sdc "[file tail $sdc]: [llength [warnings $messages]] warnings: [lindex [warnings $messages] 0]"
}
progress "read [file tail $sdc], [llength [all_clocks]] clocks"

# Parasitics, which must reach every driver that has a load
if {[catch {
  set messages [captured {
    read_spef $spef
  }]
  set annotation [captured {
    report_parasitic_annotation -report_unannotated
  }]
} message]} {
  record 0 spef "[file tail $spef]: $message"
}
if {[llength [warnings $messages]]} {
  record 0 spef "[file tail $spef]: [llength [warnings $messages]] warnings: [lindex [warnings $messages] 0]"
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  record 0 spef "report_parasitic_annotation not understood: [string range $annotation 0 200]"
}
set loaded {}
set floating 0
foreach line [lrange [split [regsub {Found \d+ partially.*} $annotation {}] "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  if {[has_loads $name]} {
    lappend loaded $name
  } else {
    incr floating
  }
}
if {[llength $loaded] || $partial} {
  record 0 spef "[file tail $spef]: [llength $loaded] drivers with loads unannotated ([lrange $loaded 0 2]), $partial partially"
}
set annotation_note "[file tail $spef] on every loaded driver ($floating drivers without loads)"
progress "read [file tail $spef]"

# Time both checks
if {[catch {
  set report [captured {
    report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
    report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
  }]
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
} message]} {
  record 0 timing "report_checks: $message"
}
set file [open $report_file w]
puts $file $report
close $file
if {[llength [warnings $report]] || $setup > 1e30 || $hold > 1e30} {
  record 0 timing "report_checks: [llength [warnings $report]] warnings, setup [format %.4g $setup], hold [format %.4g $hold]"
}
record 1 sta [format "%s with %s, %s; setup WNS %.1f ps, hold WNS %.1f ps" \
  [file tail $netlist] [file tail $sdc] $annotation_note $setup $hold]
