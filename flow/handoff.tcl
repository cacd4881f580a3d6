# Hand-off set of both levels

proc env_or {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

set build_root [env_or BUILD_ROOT build]
set handoff [env_or HANDOFF_DIR $build_root/handoff]
set signoff_out [env_or SIGNOFF_OUT build/signoff]
set platform [env_or FLOW_HOME /opt/orfs/flow]/platforms/asap7
set openroad [env_or OPENROAD openroad]
set sta [env_or STA sta]
set klayout [env_or KLAYOUT klayout]
set threads [expr {min(4, [env_or THREADS 4])}]
set levels {pre_slice pre_top}
set corners {SS TT FF}
set modes {func shift bist}
set start [clock seconds]
set ::env(HANDOFF_DIR) $handoff
set ::env(BUILD_ROOT) $build_root
set ::env(THREADS) $threads

proc progress {text} {
  global start
  puts [format "handoff: %4d s  %s" [expr {[clock seconds] - $start}] $text]
}

proc sha256 {file} {
  return [lindex [exec sha256sum $file] 0]
}

# Hand-off files of a level, each with the flow file it is copied from and what it holds
proc views_of {level} {
  global build_root corners modes handoff
  set out $build_root/$level
  set views [list \
    $level.gds $out/final.gds "layout with the kit's cell layouts merged (flow/gds.sh)" \
    $level.lef $out/views/$level.lef "abstract (write_abstract_lef -bloat_occupied_layers, flow/views.tcl)"]
  foreach corner $corners {
    lappend views ${level}_$corner.lib $out/views/${level}_$corner.lib \
      "timing model at $corner (write_timing_model in a session of its own, functional SDC without set_driving_cell)"
  }
  lappend views \
    $level.logic.v $out/final.v "netlist without filler, decap and tap cells and without supply pins" \
    $level.physical.v $out/final_pg.v "netlist of every placed cell, filler, decap and tap cells included, with supply pins" \
    $level.spef $out/final.spef "parasitics of the one RC corner, for SS, TT and FF alike"
  foreach mode $modes {
    lappend views $level.$mode.sdc $handoff/$level.$mode.sdc \
      "constraints of the $mode mode with port drivers and loads (write_sdc of flow/constraints/$level.$mode.sdc with what it sources)"
  }
  return $views
}

# Check the inputs
set missing {}
foreach level $levels {
  foreach {name source what} [views_of $level] {
    if {![file readable $source]} {
      lappend missing $source
    }
  }
  if {![file readable $build_root/$level/final.odb]} {
    lappend missing $build_root/$level/final.odb
  }
}
if {[llength $missing]} {
  puts "handoff: FAIL missing [join $missing {, }]"
  exit 1
}

# The extraction rules decide how many parasitic corners exist
set rules [open $platform/rcx_patterns.rules]
set rc_corners [regexp -all -line {^DensityModel\s} [read $rules]]
close $rules
if {$rc_corners != 1} {
  puts "handoff: FAIL $platform/rcx_patterns.rules holds $rc_corners RC corners, but the flow extracts one"
  exit 1
}

# Copy the views under plain names
file mkdir $handoff/logs $handoff/readback
foreach file [glob -nocomplain $handoff/readback/*.txt] {
  file delete $file
}
foreach level $levels {
  foreach {name source what} [views_of $level] {
    if {[file normalize $source] ne [file normalize $handoff/$name]} {
      file copy -force $source $handoff/$name
    }
  }
  progress "copied the views of $level"
}

# Run one read-back; its tool writes the result lines, and a crash leaves none
set failed {}
proc read_back {name command} {
  global handoff failed
  set status [catch {exec {*}$command > $handoff/logs/$name.log 2>@1}]
  set lines {}
  if {[file exists $handoff/readback/$name.txt]} {
    set file [open $handoff/readback/$name.txt]
    set lines [split [string trim [read $file]] \n]
    close $file
  }
  foreach line $lines {
    progress "$name: $line"
  }
  if {$status || ![llength $lines] || [lsearch -glob $lines FAIL*] >= 0} {
    lappend failed $name
    if {[lsearch -glob $lines FAIL*] < 0} {
      set file [open $handoff/readback/$name.txt a]
      puts $file "FAIL $name: the tool stopped with an error, see logs/$name.log"
      close $file
      progress "$name: FAIL, the tool stopped with an error, see $handoff/logs/$name.log"
    }
  }
}

# Read every view back with the tool that uses it
foreach level $levels {
  set ::env(LEVEL) $level
  read_back $level.views [list $openroad -exit -no_init -threads $threads flow/handoff_views.tcl]
  foreach corner $corners {
    set ::env(CORNER) $corner
    set ::env(MODE) func
    read_back $level.sta_${corner}_func [list $sta -no_splash -exit flow/handoff_sta.tcl]
  }
  foreach mode {shift bist} {
    set ::env(CORNER) SS
    set ::env(MODE) $mode
    read_back $level.sta_SS_$mode [list $sta -no_splash -exit flow/handoff_sta.tcl]
  }
  set gds_command [list $klayout -b -r flow/handoff_gds.py -rd level=$level -rd gds=$handoff/$level.gds \
    -rd result=$handoff/readback/$level.gds.txt -rd mixed_runs=[env_or MIXED_RUNS 0]]
  if {$level eq "pre_top"} {
    lappend gds_command -rd slice_gds=$handoff/pre_slice.gds
  }
  read_back $level.gds $gds_command
}

# Commit of the scripts that wrote the set
if {[catch {
  set commit [exec git rev-parse HEAD]
  set changes [exec git status --porcelain]
} message]} {
  puts "handoff: FAIL no git commit: $message"
  exit 1
}
set tree [expr {$changes eq "" ? "clean tree" : "tree with [llength [split $changes \n]] uncommitted or untracked files"}]

# Write the manifest
set manifest [open $handoff/MANIFEST.txt w]
puts $manifest "Piautos-PRE hand-off set\n"
puts $manifest "Written by 'make handoff' at [clock format [clock seconds] -format {%Y-%m-%d %H:%M UTC} -gmt 1]\
  from commit $commit ($tree)."
foreach level $levels {
  set database $build_root/$level/final.odb
  set hash [sha256 $database]
  set run [env_or RUN_$level "a run not named on the command line"]
  set signed "no sign-off report in $signoff_out/$level"
  if {[file readable $signoff_out/$level/report.json]} {
    set file [open $signoff_out/$level/report.json]
    set report [read $file]
    close $file
    regexp {"verdict":\s*"([^"]*)"} $report -> verdict
    if {[regexp "\"build/$level/final.odb\":\\s*\"$hash\"" $report]} {
      set signed "the database of $signoff_out/$level/report.json (verdict $verdict)"
    } else {
      set signed "not the database of $signoff_out/$level/report.json"
    }
  }
  puts $manifest "The $level views come from $database of run $run (sha256 $hash), $signed."
}

puts $manifest "\nFiles\n"
foreach level $levels {
  foreach {name source what} [views_of $level] {
    set origin [expr {[file normalize $source] eq [file normalize $handoff/$name] ? "" : ", from $source"}]
    puts $manifest [format "%-22s %10d  %s\n    %s%s" $name [file size $handoff/$name] \
      [sha256 $handoff/$name] $what $origin]
  }
}

puts $manifest "\nNotes\n"
puts $manifest "The kit's extraction rules (rcx_patterns.rules) hold one RC corner, so each level has one SPEF,\
  used at SS, TT and FF. The SS, TT and FF files in sign-off's parasitics folder are one extraction for the same reason."
set fill_rules [expr {[catch {exec grep -q FILL_CONFIG $platform/config.mk}] ? "defines no metal fill rules" : "defines metal fill rules"}]
puts $manifest "Each GDS holds the filler, decap and tap cells that the flow places, counted below. It holds no metal\
  fill: the flow runs none, and the installed flow's asap7 platform $fill_rules (FILL_CONFIG)."
puts $manifest "The kit's SRAM abstracts (fakeram7_*) have no layout, so their cells in the GDS are empty."
set mixed {}
foreach file [lsort [glob -nocomplain $handoff/readback/*.txt]] {
  set handle [open $file]
  foreach line [split [string trim [read $handle]] \n] {
    if {[string match MIXED* $line]} {
      lappend mixed $line
    }
  }
  close $handle
}
if {[llength $mixed]} {
  puts $manifest "The top was built on another slice than the one in this set, accepted by MIXED_RUNS=1. Its GDS\
    holds that slice, and its timing models were written with this set's slice models:"
  foreach line $mixed {
    puts $manifest "    $line"
  }
}

puts $manifest "\nRead-back\n"
foreach file [lsort [glob -nocomplain $handoff/readback/*.txt]] {
  set handle [open $file]
  foreach line [split [string trim [read $handle]] \n] {
    puts $manifest "[file rootname [file tail $file]]: $line"
  }
  close $handle
}
close $manifest
progress "wrote $handoff/MANIFEST.txt"

if {[llength $failed]} {
  puts "handoff: FAIL [llength $failed] read-backs failed: [join $failed {, }]"
  exit 1
}
puts "handoff: PASS"
