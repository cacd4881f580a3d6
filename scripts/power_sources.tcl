# Supply feed points for the IR-drop checks
#
# Run from the project root:
#   LEVEL=pre_top [DB=file] [OUT=file] openroad -exit -no_init scripts/power_sources.tcl
#   LEVEL=pre_slice [TOP_DB=file] [SLICE_DB=file] [OUT=file] openroad -exit -no_init scripts/power_sources.tcl
# PATCH names a Tcl file that is sourced once the databases are read, to plant a fault.

set level $::env(LEVEL)
set build_root [expr {[info exists ::env(BUILD_ROOT)] ? $::env(BUILD_ROOT) : "build"}]
set nets {VDD VSS}

# Value of an environment variable or a default
proc env_or {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

proc fail {message} {
  puts "power_sources: $message"
  puts "power_sources: FAIL"
  exit 1
}

# Read a database on its own and return its block
proc read_block {path} {
  if {![file exists $path]} {
    fail "$path not found"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  puts "power_sources: read $path"
  return [[$db getChip] getBlock]
}

# Special-wire rectangles of a net on one layer, in database units
proc supply_boxes {block net layer} {
  set boxes {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

# Centres of a net's special vias whose bottom layer is the one given
proc supply_via_centres {block net bottom} {
  set centres {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      if {[[$via getBottomLayer] getName] eq $bottom} {
        lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  return $centres
}

# Overlap of two rectangles, or an empty list
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set x0 [expr {max($ax0, $bx0)}]
  set y0 [expr {max($ay0, $by0)}]
  set x1 [expr {min($ax1, $bx1)}]
  set y1 [expr {min($ay1, $by1)}]
  if {$x0 >= $x1 || $y0 >= $y1} {
    return {}
  }
  return [list $x0 $y0 $x1 $y1]
}

proc inside {point box} {
  lassign $point x y
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

# Write the [power] fragment, one feed point a line
proc write_sources {path header points} {
  global nets
  set file [open $path w]
  puts $file [join $header \n]
  puts $file "\n\[power\]"
  foreach net $nets {
    set lines [lmap point [dict get $points $net] {
      lassign $point layer x y
      format {  ["%s", %.3f, %.3f]} $layer [expr {$x / 1000.0}] [expr {$y / 1000.0}]
    }]
    puts $file "sources.$net = \[\n[join $lines ,\n]\n\]"
  }
  close $file
  puts "power_sources: wrote $path"
}

if {$level eq "pre_top"} {

  source flow/settings/pre_top.tcl
  set db_path [env_or DB $build_root/pre_top/3_pdn.odb]
  set out_path [env_or OUT signoff/pre_top.sources.toml]
  set block [read_block $db_path]
  if {[$block getDefUnits] != 1000} {
    fail "expected 1000 database units a micron"
  }
  if {[info exists ::env(PATCH)]} {
    source $::env(PATCH)
  }

  # A 16 um pad is a third of the 50 um rail pitch, which leaves 9 um between the pads of opposite rails at the
  # 25 um stagger. The pad feeds the whole length of the straps beneath it, and a single point at its centre
  # would overstate the drop. Points are therefore spread along the M9 and M8 straps, one in each 2 um piece.
  set pad [expr {round(16.0 * 1000)}]
  set step [expr {round(2.0 * 1000)}]
  set half [expr {$pad / 2}]

  # Mesh straps of each rail
  foreach net $nets {
    set m9($net) [supply_boxes $block $net M9]
    set m8($net) [supply_boxes $block $net M8]
    puts "power_sources: $net [llength $m9($net)] M9 and [llength $m8($net)] M8 straps"
    if {![llength $m9($net)] || ![llength $m8($net)]} {
      fail "$net has no M9 or no M8 straps in $db_path"
    }
  }

  # Anchor the bump array on the first VDD crossing of M9 and M8, with VSS half a pitch away in both axes
  set die [$block getDieArea]
  set pitch [expr {round($bump_pitch_um * 1000)}]
  set x_anchor [tcl::mathfunc::min {*}[lmap box $m9(VDD) {expr {([lindex $box 0] + [lindex $box 2]) / 2}}]]
  set y_anchor [tcl::mathfunc::min {*}[lmap box $m8(VDD) {expr {([lindex $box 1] + [lindex $box 3]) / 2}}]]
  set points [dict create]
  foreach net $nets shift [list 0 [expr {$pitch / 2}]] {
    set x_start [expr {$x_anchor + $shift}]
    set y_start [expr {$y_anchor + $shift}]
    while {$x_start - $pitch - $half >= [$die xMin]} {
      incr x_start -$pitch
    }
    while {$y_start - $pitch - $half >= [$die yMin]} {
      incr y_start -$pitch
    }
    set bumps 0
    set net_points {}
    for {set x $x_start} {$x + $half <= [$die xMax]} {incr x $pitch} {
      for {set y $y_start} {$y + $half <= [$die yMax]} {incr y $pitch} {
        if {$x - $half < [$die xMin] || $y - $half < [$die yMin]} {
          continue
        }
        set pad_box [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]

        # Check that the bump sits on a crossing of its rail
        foreach layer {M9 M8} boxes [list $m9($net) $m8($net)] {
          if {![llength [lmap box $boxes {expr {[inside [list $x $y] $box] ? 1 : [continue]}}]]} {
            fail [format "%s bump at (%.3f, %.3f) has no %s strap under its centre" $net \
              [expr {$x / 1000.0}] [expr {$y / 1000.0}] $layer]
          }
        }

        # Points along each strap under the pad
        foreach layer {M9 M8} boxes [list $m9($net) $m8($net)] {
          foreach box $boxes {
            set under [overlap $box $pad_box]
            if {![llength $under]} {
              continue
            }
            lassign $under x0 y0 x1 y1
            set vertical [expr {[lindex $box 3] - [lindex $box 1] > [lindex $box 2] - [lindex $box 0]}]
            set low [expr {$vertical ? $y0 : $x0}]
            set length [expr {$vertical ? $y1 - $y0 : $x1 - $x0}]
            set centre [expr {$vertical ? ($x0 + $x1) / 2 : ($y0 + $y1) / 2}]
            set count [expr {max(1, int(ceil(double($length) / $step)))}]
            for {set i 0} {$i < $count} {incr i} {
              set along [expr {$low + round(($i + 0.5) * $length / $count)}]
              dict set net_points [expr {$vertical ? [list $layer $centre $along] : [list $layer $along $centre]}] {}
            }
          }
        }
        incr bumps
      }
    }
    set net_points [dict keys $net_points]
    dict set points $net $net_points
    dict set bump_count $net $bumps
    puts "power_sources: $net $bumps bumps, [llength $net_points] points on M9 and M8"
    if {!$bumps} {
      fail "no $net bump lies wholly inside the die"
    }
  }

  write_sources $out_path [list \
    "# Generated by scripts/power_sources.tcl from $db_path (LEVEL=pre_top)" \
    "# [dict get $bump_count VDD] VDD and [dict get $bump_count VSS] VSS bumps of 16 um, each rail at\
$bump_pitch_um um and staggered by half a pitch, with points every 2 um on the M9 and M8 straps under each pad"] \
    $points

} elseif {$level eq "pre_slice"} {

  set top_path [env_or TOP_DB $build_root/pre_top/3_pdn.odb]
  set slice_path [env_or SLICE_DB [expr {[file exists $build_root/pre_slice/final.odb] ?
    "$build_root/pre_slice/final.odb" : "$build_root/pre_slice/3_pdn.odb"}]]
  set out_path [env_or OUT signoff/pre_slice.sources.toml]
  set top [read_block $top_path]
  set slice [read_block $slice_path]
  if {[$top getDefUnits] != 1000 || [$slice getDefUnits] != 1000} {
    fail "expected 1000 database units a micron"
  }
  if {[info exists ::env(PATCH)]} {
    source $::env(PATCH)
  }

  # Check that the top's slice abstract has the slice's size
  set die [$slice getDieArea]
  set width [$die dx]
  set height [$die dy]
  set copies [lsort -dictionary [lmap inst [$top getInsts] {
    expr {[[$inst getMaster] getName] eq "pre_slice" ? [$inst getName] : [continue]}
  }]]
  set copies [lmap name $copies {$top findInst $name}]
  if {![llength $copies]} {
    fail "no pre_slice instance in $top_path"
  }
  set master [[lindex $copies 0] getMaster]
  if {[$master getWidth] != $width || [$master getHeight] != $height || [$die xMin] != 0 || [$die yMin] != 0} {
    fail "the top's pre_slice abstract is not the size of the die in $slice_path"
  }

  # Slice M6 straps, top M7 straps and V6 vias
  foreach net $nets {
    set m6($net) [supply_boxes $slice $net M6]
    set m7($net) [supply_boxes $top $net M7]
    set v6($net) [supply_via_centres $top $net M6]
    puts "power_sources: $net [llength $m6($net)] slice M6 straps, [llength $m7($net)] top M7 straps, [llength $v6($net)] V6 vias"
    if {![llength $m6($net)] || ![llength $m7($net)]} {
      fail "$net has no M6 straps in the slice or no M7 straps in the top"
    }
  }

  # Landings of each copy in the slice's coordinates, where an M7 strap crosses an M6 strap of its net over a via
  foreach inst $copies {
    set name [$inst getName]
    set orient [$inst getOrient]
    if {$orient ni {R0 MX}} {
      fail "$name is placed $orient, where only R0 and MX are expected"
    }
    set bbox [$inst getBBox]
    set x_origin [$bbox xMin]
    set y_low [$bbox yMin]
    set y_high [$bbox yMax]
    set slice_box [list 0 0 $width $height]
    set landings {}
    set unlanded 0
    foreach net $nets {

      # Top shapes in the slice's frame
      set straps {}
      foreach box $m7($net) {
        lassign $box x0 y0 x1 y1
        if {$orient eq "R0"} {
          set moved [list [expr {$x0 - $x_origin}] [expr {$y0 - $y_low}] [expr {$x1 - $x_origin}] [expr {$y1 - $y_low}]]
        } else {
          set moved [list [expr {$x0 - $x_origin}] [expr {$y_high - $y1}] [expr {$x1 - $x_origin}] [expr {$y_high - $y0}]]
        }
        set moved [overlap $moved $slice_box]
        if {[llength $moved]} {
          lappend straps $moved
        }
      }
      set vias {}
      foreach centre $v6($net) {
        lassign $centre x y
        set y [expr {$orient eq "R0" ? $y - $y_low : $y_high - $y}]
        set moved [list [expr {$x - $x_origin}] $y]
        if {[inside $moved $slice_box]} {
          lappend vias $moved
        }
      }

      foreach strap $straps {
        foreach rail $m6($net) {
          set crossing [overlap $strap $rail]
          if {![llength $crossing]} {
            continue
          }
          if {![llength [lmap via $vias {expr {[inside $via $crossing] ? 1 : [continue]}}]]} {
            incr unlanded
            continue
          }
          lassign $crossing x0 y0 x1 y1
          lappend landings [list $net [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
        }
      }
    }
    set landings [lsort -index 2 -integer [lsort -index 1 -integer [lsort -index 0 $landings]]]
    set found($name) $landings
    set counts [lmap net $nets {llength [lsearch -all -index 0 $landings $net]}]
    puts "power_sources: $name $orient [join $counts { and }] landings of [join $nets { and }],\
$unlanded crossings without a via"
  }

  # Compare every copy with u_slice0, since the floorplan places each on a whole number of strap pitches
  set reference [lindex $copies 0]
  set reference_name [$reference getName]
  if {$reference_name ne "u_slice0"} {
    fail "no instance u_slice0; the first copy is $reference_name"
  }
  set tolerance 10
  foreach inst [lrange $copies 1 end] {
    set name [$inst getName]
    if {[llength $found($name)] != [llength $found($reference_name)]} {
      fail "$name has [llength $found($name)] landings, $reference_name [llength $found($reference_name)]"
    }
    foreach this $found($name) that $found($reference_name) {
      lassign $this net x y
      lassign $that net_ref x_ref y_ref
      if {$net ne $net_ref || abs($x - $x_ref) > $tolerance || abs($y - $y_ref) > $tolerance} {
        fail [format "%s lands %s at (%.3f, %.3f) where %s lands %s at (%.3f, %.3f)" $name $net \
          [expr {$x / 1000.0}] [expr {$y / 1000.0}] $reference_name $net_ref [expr {$x_ref / 1000.0}] \
          [expr {$y_ref / 1000.0}]]
      }
    }
    puts "power_sources: $name lands as $reference_name does, within [expr {$tolerance / 1000.0}] um"
  }

  set points [dict create]
  foreach net $nets {
    dict set points $net [lmap landing [lsearch -all -inline -index 0 $found($reference_name) $net] {
      list M6 [lindex $landing 1] [lindex $landing 2]
    }]
    if {![llength [dict get $points $net]]} {
      fail "no $net landing on $reference_name"
    }
  }
  write_sources $out_path [list \
    "# Generated by scripts/power_sources.tcl from $top_path and $slice_path (LEVEL=pre_slice)" \
    "# Landings of the top's M7 straps on the slice's M6 straps, in the slice's coordinates, the same on all\
[llength $copies] copies"] \
    $points

} else {
  fail "LEVEL must be pre_slice or pre_top, not $level"
}

puts "power_sources: PASS"
