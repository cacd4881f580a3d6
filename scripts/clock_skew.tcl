# Clock skew of the slice, the slice pins and the engine

set skew_start [clock seconds]

proc skew_progress {text} {
  global skew_start
  puts [format "clock_skew: %4d s  %s" [expr {[clock seconds] - $skew_start}] $text]
}

proc env_value {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

# Limits and aims by scope (ps); the slice pins at the top have an aim only
set limits {slice 80 top {} flat 100}
set aims {slice 50 top 25 flat 75}

set scope [env_value SCOPE ""]
if {$scope eq ""} {

  # Run every scope at both corners, each in its own session, and sum up
  set script [info script]
  set results {}
  set failed 0
  foreach corner {SS FF} {
    foreach part {slice top flat} {
      set ::env(SCOPE) $part
      set ::env(CORNER) $corner
      if {$part eq "flat"} {
        set command [list [env_value STA sta] -no_splash -exit $script]
      } else {
        set command [list [env_value OPENROAD openroad] -exit -no_init -no_splash $script]
      }
      skew_progress "$part at $corner: $command"
      set channel [open "|$command 2>@1" r]
      set result ""
      while {[gets $channel line] >= 0} {
        if {[regexp {^clock_skew: RESULT (.*)$} $line -> result]} {
          lappend results $result
        }
        if {[string match clock_skew:* $line] || [string match flat_timing:* $line] || [string match *rror* $line]} {
          puts "  $line"
        }
      }
      set closed [catch {close $channel}]
      if {$result eq ""} {
        puts "clock_skew: FAIL $part at $corner did not finish"
        incr failed
      } elseif {$closed && [lindex $result end] ne "FAIL"} {
        puts "clock_skew: FAIL $part at $corner ended with an error"
        incr failed
      }
    }
  }
  unset ::env(SCOPE) ::env(CORNER)

  # Summary table
  puts [format "clock_skew: %-6s %-6s %10s %8s %8s  %s" scope corner "skew ps" limit aim verdict]
  foreach result $results {
    lassign $result part corner skew limit aim verdict
    puts [format "clock_skew: %-6s %-6s %10s %8s %8s  %s" $part $corner $skew $limit $aim $verdict]
    if {$verdict eq "FAIL"} {
      incr failed
    }
  }
  if {$failed} {
    puts "clock_skew: FAIL ($failed failed)"
    exit 1
  }
  puts "clock_skew: PASS"
  exit 0
}

# One scope at one corner
set corner [env_value CORNER ""]
if {$scope ni {slice top flat} || $corner ni {SS FF}} {
  puts "clock_skew: FAIL SCOPE must be slice, top or flat and CORNER SS or FF, not '$scope' and '$corner'"
  exit 1
}
set build_root [env_value BUILD_ROOT build]
set threads [expr {min(4, [env_value THREADS 4])}]
set extra_sdc [env_value EXTRA_SDC ""]
set limit [dict get $limits $scope]
set aim [dict get $aims $scope]

proc give_up {text} {
  global scope corner limit aim
  puts "clock_skew: FAIL $text"
  puts "clock_skew: RESULT [list $scope $corner - [expr {$limit eq {} ? "none" : $limit}] $aim FAIL]"
  exit 1
}

# Clock arrival at the sinks of clk_core, late and early, in ps
proc arrivals {pins} {
  set late {}
  set early {}
  foreach pin $pins {
    set name [get_full_name $pin]
    set max [get_property $pin arrival_max_rise]
    set min [get_property $pin arrival_min_rise]
    if {![string is double -strict $max] || ![string is double -strict $min] || abs($max) > 1e20 || abs($min) > 1e20} {
      give_up "no clock arrival at $name"
    }
    lappend late [list $name $max]
    lappend early [list $name $min]
  }
  return [list [lsort -real -index 1 $late] [lsort -real -index 1 $early]]
}

try {
  if {$scope eq "flat"} {

    # Link the engine flat with its parasitics, as the flat timing does, in the functional mode
    set ::env(MODE) func
    set ::flat_timing_load_only 1
    source [file join [file dirname [info script]] flat_timing.tcl]
    if {[llength $failures]} {
      give_up "flat engine did not load: [join $failures {; }]"
    }
    set constraints flow/constraints/pre_top.func.sdc

  } else {

    # Read the routed level at the corner through the flow's own loader
    set level [dict get {slice pre_slice top pre_top} $scope]
    set ::env(LEVEL) $level
    set ::env(BUILD_ROOT) $build_root
    set ::env(OUT_DIR) [env_value OUT_DIR $build_root/$level]
    set ::env(THREADS) $threads
    source flow/platform.tcl
    set odb [file join $out [env_value DB final.odb]]
    set spef [env_value SPEF [expr {[file exists $out/final_$corner.spef] ? "$out/final_$corner.spef" : "$out/final.spef"}]]
    foreach file [list $odb $spef] {
      if {![file readable $file]} {
        give_up "missing $file"
      }
    }
    read_timing_views [list [dict get {SS slow FF fast} $corner]]
    read_db $odb
    read_spef $spef
    skew_progress "read $odb and $spef at $corner"
    set constraints flow/constraints/$level.func.sdc
  }

  # Functional constraints with the tree built, and the optional extra constraints
  set ::clock_tree_built 1
  read_sdc $constraints
  if {$extra_sdc ne ""} {
    skew_progress "extra constraints $extra_sdc"
    read_sdc $extra_sdc
  }
  foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
      set_propagated_clock $clock
    }
  }
  skew_progress "read $constraints"

  # Sinks: register and SRAM clock pins, or the slice clock pins at the top
  if {$scope eq "top"} {
    set sinks [get_pins -quiet u_slice*/clk_core]
    set expected 8
  } else {
    set sinks [all_registers -clock clk_core -clock_pins]
    set srams [get_cells -quiet -hierarchical -filter {ref_name =~ fakeram7_*}]
    set expected [expr {$scope eq "slice" ? 8 : 64}]
    if {[llength $srams] != $expected} {
      give_up "found [llength $srams] SRAMs, expected $expected"
    }
    set sram_clocks [get_pins -of_objects $srams -filter {name == clk}]
    set missing [llength $sram_clocks]
    foreach pin $sram_clocks {
      if {$pin in $sinks} {
        incr missing -1
      }
    }
    if {$missing} {
      give_up "$missing SRAM clock pins are no sinks of clk_core"
    }
    set expected [llength $sinks]
  }
  if {[llength $sinks] != $expected || [llength $sinks] < 2} {
    give_up "found [llength $sinks] sinks of clk_core"
  }

  # Spread of the arrival, late and early, between the earliest and the latest sink
  lassign [arrivals $sinks] late early
  set spread_late [expr {[lindex $late end 1] - [lindex $late 0 1]}]
  set spread_early [expr {[lindex $early end 1] - [lindex $early 0 1]}]
  set skew [expr {max($spread_late, $spread_early)}]
  puts [format "clock_skew: %s %s: %d sinks, late arrival %.1f to %.1f ps (%s to %s), spread %.1f ps" $scope $corner \
    [llength $sinks] [lindex $late 0 1] [lindex $late end 1] [lindex $late 0 0] [lindex $late end 0] $spread_late]
  puts [format "clock_skew: %s %s: early arrival %.1f to %.1f ps, spread %.1f ps" $scope $corner \
    [lindex $early 0 1] [lindex $early end 1] $spread_early]

  # Latest sinks, to show where the tree is late
  foreach entry [lrange [lreverse $late] 0 4] {
    puts [format "clock_skew:   %8.1f ps  %s" [lindex $entry 1] [lindex $entry 0]]
  }
} on error {message} {
  give_up "error: $message"
}

# Verdict against the limit, and against the aim for information
set note [expr {$skew > $aim ? "above the aim of $aim ps" : "within the aim of $aim ps"}]
if {$limit eq ""} {
  puts [format "clock_skew: %s %s skew %.1f ps, %s; no limit of its own, the engine limit covers it" $scope $corner $skew $note]
  puts "clock_skew: RESULT [list $scope $corner [format %.1f $skew] none $aim info]"
  puts "clock_skew: PASS"
  exit 0
}
set verdict [expr {$skew <= $limit ? "PASS" : "FAIL"}]
puts [format "clock_skew: %s %s skew %.1f ps, limit %s ps, %s" $scope $corner $skew $limit $note]
puts "clock_skew: RESULT [list $scope $corner [format %.1f $skew] $limit $aim $verdict]"
puts "clock_skew: $verdict"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
