# Flow checks that stop a stage

# Read an SDC and fail on any object pattern that matches nothing
proc read_sdc_strict {file} {
  set ::sdc_unmatched {}
  rename ::sta::sta_warn ::sta::sta_warn_plain
  proc ::sta::sta_warn {id message} {
    if {[string match "*not found*" $message] || [string match "no valid objects*" $message]} {
      lappend ::sdc_unmatched "STA-$id $message"
    }
    ::sta::sta_warn_plain $id $message
  }
  set failed [catch {read_sdc $file} result]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_plain ::sta::sta_warn
  if {$failed} {
    error $result
  }
  if {[llength $::sdc_unmatched]} {
    error "$file: [llength $::sdc_unmatched] constraints match nothing: [join $::sdc_unmatched {; }]"
  }
}

# Fail on unconstrained endpoints, unclocked registers and loops. Scan outputs of an unstitched hierarchy have no
# arcs yet, so the endpoints named in excluded are listed but not counted.
proc check_constrained {report {excluded {}}} {
  utl::redirectStringBegin
  check_setup -verbose
  set text [utl::redirectStringEnd]
  set file [open $report w]
  puts $file $text
  close $file
  set findings 0
  set waived 0
  foreach line [split $text \n] {
    if {[regexp {^Warning: } $line] || [string trim $line] eq ""} {
      continue
    }
    set name [string trim $line]
    if {[llength [lmap pattern $excluded {expr {[string match $pattern $name] ? 1 : [continue]}}]]} {
      incr waived
    } else {
      incr findings
    }
  }
  if {$findings} {
    error "check_setup: $findings findings, see $report"
  }
  puts "checks: every endpoint constrained ($waived unstitched scan endpoints listed)"
}

# Macros inside the die, on their grid, not overlapping
proc check_macros_legal {block} {
  global macro_grid_x macro_grid_y
  set dbu [$block getDefUnits]
  set die [$block getDieArea]
  set grid_x [expr {round($macro_grid_x * $dbu)}]
  set grid_y [expr {round($macro_grid_y * $dbu)}]
  set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
  set errors {}
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend errors "$name lies outside the die"
    }
    if {[$box xMin] % $grid_x || [$box yMin] % $grid_y} {
      lappend errors "$name at ([$box xMin], [$box yMin]) is off the $macro_grid_x x $macro_grid_y um grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend errors "$name is not fixed"
    }
  }
  foreach first $macros {
    foreach second $macros {
      if {[string compare [$first getName] [$second getName]] >= 0} {
        continue
      }
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend errors "[$first getName] overlaps [$second getName]"
      }
    }
  }
  if {[llength $errors]} {
    error "illegal macro placement: [join $errors {; }]"
  }
  puts "checks: [llength $macros] macros inside the die, on grid, apart"
}

# Every supply pin on a net and every supply net joined to the grid
proc check_supplies {block {placed 1}} {
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins unconnected: [join [lrange $open 0 9] {, }]"
  }
  foreach net {VDD VSS} {
    if {$placed} {
      check_power_grid -net $net
    } else {
      check_power_grid -net $net -floorplanning
    }
  }
  puts "checks: every supply pin connected, grid checked"
}

# Utilisation as cells, taps and macros over the core, with cell counts by kind and flavour
proc report_utilisation {block report} {
  set dbu [$block getDefUnits]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set counts [dict create cells 0 buffers 0 flops 0 R 0 L 0 SL 0]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^(TAPCELL|TIE|FILLER|DECAP)} $name] || ![regexp {_ASAP7_75t_(\w+)$} $name -> flavour]} {
      continue
    }
    dict incr counts cells
    dict incr counts $flavour
    if {[regexp {^(BUF|HB)} $name]} {
      dict incr counts buffers
    }
    if {[regexp {^(DFF|SDF)} $name]} {
      dict incr counts flops
    }
  }
  set cells [dict get $counts cells]
  set text [format "core %.1f um2, cell area %.1f um2, macros %.1f um2, utilisation %.1f%%\n" \
    $core_area $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  append text [format "cells %d (logic without buffers %d, buffers %d, flops %d), RVT %.1f%%, LVT %.1f%%, SLVT %.1f%%" \
    $cells [expr {$cells - [dict get $counts buffers]}] [dict get $counts buffers] [dict get $counts flops] \
    [expr {100.0 * [dict get $counts R] / max(1, $cells)}] [expr {100.0 * [dict get $counts L] / max(1, $cells)}] \
    [expr {100.0 * [dict get $counts SL] / max(1, $cells)}]]
  puts "report: $text"
  set file [open $report w]
  puts $file $text
  close $file
}
