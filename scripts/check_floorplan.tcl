# Floorplan and scan targets of a placed level
#
# Run from the project root:
#   LEVEL=pre_slice OUT_DIR=build/pre_slice [SETTINGS=file] [PLACED=4_place.odb] openroad -exit -no_init \
#     scripts/check_floorplan.tcl

set level $::env(LEVEL)
set out $::env(OUT_DIR)
set settings [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/settings/$level.tcl"}]
source $settings
set failures 0

# Print one result and count failures
proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts "check_floorplan: PASS $name: $detail"
  } else {
    puts "check_floorplan: FAIL $name: $detail"
    incr failures
  }
}

# Targets of the specification
set target_utilisation_pct 54.0
set utilisation_tolerance_pct 3.0
set aspect_target 1.3
set aspect_tolerance 0.05
set keepout_target_um 14.0
set max_channel_target_um 12.0
set layer_limit [dict get {pre_slice M6 pre_top M7} $level]
if {$level eq "pre_slice"} {
  set edge_targets {* bottom}
} else {
  set edge_targets {host* left fill* right victim* right * bottom}
}

# Pin side of a port name
proc target_edge {name} {
  global edge_targets
  foreach {pattern edge} $edge_targets {
    if {[string match $pattern $name]} {
      return $edge
    }
  }
}

# Settings: pin sides, keep-out size and layer limit
set wrong {}
foreach {edge from to patterns} $pin_groups {
  foreach pattern $patterns {
    if {[target_edge [string trimright $pattern *]] ne $edge} {
      lappend wrong "$pattern on $edge"
    }
  }
}
verdict settings_pin_sides [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join $wrong {, }] : "every pin group on its edge"}]
verdict settings_layer_limit [expr {$max_signal_layer eq $layer_limit}] "signals up to $max_signal_layer, limit $layer_limit"
if {$level eq "pre_slice"} {
  set aspect [expr {$die_height_um / $die_width_um}]
  verdict settings_outline [expr {abs($aspect - $aspect_target) <= $aspect_tolerance}] \
    [format "%.2f x %.2f um, %.2f:1 north-south" $die_width_um $die_height_um $aspect]
  verdict settings_keepout [expr {$keepout_um == $keepout_target_um}] "$keepout_um um"
}

# Utilisation at the floorplan: cells, taps and macros over the core
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $out/2_floorplan.odb
set block [[$floorplan getChip] getBlock]
set core [$block getCoreArea]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set utilisation [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
if {$level eq "pre_slice"} {
  verdict floorplan_utilisation [expr {abs($utilisation - $target_utilisation_pct) <= $utilisation_tolerance_pct}] \
    [format "%.1f%% against %.0f%%" $utilisation $target_utilisation_pct]
} else {
  puts [format "check_floorplan: floorplan utilisation %.1f%%" $utilisation]
}

# Placed database, legalised or after global placement
set placed_file $out/[expr {[info exists ::env(PLACED)] ? $::env(PLACED) : "4_place.odb"}]
set placed [odb::dbDatabase_create]
odb::read_db $placed $placed_file
set block [[$placed getChip] getBlock]
set tech [$placed getTech]
set dbu [$block getDefUnits]
set die [$block getDieArea]
puts "check_floorplan: [llength [$block getInsts]] instances in $placed_file"

# Keep-out boxes: the slice's north-east corner, at the top each slice's outer corner
set keep [expr {round($keepout_target_um * $dbu)}]
set keepouts {}
if {$level eq "pre_slice"} {
  lappend keepouts [list [expr {[$die xMax] - $keep}] [expr {[$die yMax] - $keep}] [$die xMax] [$die yMax]]
} else {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "pre_slice"} {
      continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
      lappend keepouts [list [expr {[$box xMax] - $keep}] [$box yMin] [$box xMax] [expr {[$box yMin] + $keep}]]
    } else {
      lappend keepouts [list [expr {[$box xMax] - $keep}] [expr {[$box yMax] - $keep}] [$box xMax] [$box yMax]]
    }
  }
}

# Overlap of two boxes given as lists
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# No cell in a keep-out
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    if {[overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $keepout]} {
      lappend intruders [$inst getName]
    }
  }
}
verdict keepout_cells [expr {![llength $intruders]}] \
  "[llength $keepouts] keep-outs, [llength $intruders] cells inside [lrange $intruders 0 4]"

# No M1 to M4 shape of the level's own wiring in a keep-out
set low_layers {M1 M2 M3 M4 V1 V2 V3}
set shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        set layers [list [[$via getBottomLayer] getName]]
      } else {
        set layers [list [[$sbox getTechLayer] getName]]
      }
      if {![llength [lmap layer $layers {expr {$layer in $low_layers ? 1 : [continue]}}]]} {
        continue
      }
      foreach keepout $keepouts {
        if {[overlaps [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] $keepout]} {
          incr shapes
        }
      }
    }
  }
}
verdict keepout_wiring [expr {$shapes == 0}] "$shapes M1 to M4 supply shapes inside"

# Pins on their edges and within the layer limit
set limit_level [[$tech findLayer $layer_limit] getRoutingLevel]
set misplaced {}
set high {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set edge [target_edge $name]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set side [dict get {
        left {[$box xMin] == [$die xMin]} right {[$box xMax] == [$die xMax]}
        bottom {[$box yMin] == [$die yMin]} top {[$box yMax] == [$die yMax]}
      } $edge]
      if {![expr $side]} {
        lappend misplaced $name
      }
      if {[[$box getTechLayer] getRoutingLevel] > $limit_level} {
        lappend high $name
      }
    }
  }
}
verdict pin_edges [expr {![llength $misplaced]}] \
  "[llength [$block getBTerms]] ports, [llength $misplaced] off their edge [lrange $misplaced 0 4]"
verdict pin_layers [expr {![llength $high]}] "[llength $high] pins above $layer_limit"

# Signal wiring within the layer limit
set routed 0
set above 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL"} {
    continue
  }
  incr routed
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {[$decoder getLayer] ne "NULL" && [[$decoder getLayer] getRoutingLevel] > $limit_level} {
      incr above
      break
    }
  }
}
verdict routing_layer_limit [expr {$above == 0}] "$routed routed signal nets, $above with wiring above $layer_limit"

# Macro orientations
set wrong {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set orient [$inst getOrient]
  switch $master {
    fakeram7_128x64 { set expected MY }
    fakeram7_256x32 { set expected R0 }
    pre_slice {
      regexp {(\d+)\D*$} [$inst getName] -> index
      set expected [expr {$index < 4 ? "R0" : "MX"}]
    }
    default { continue }
  }
  if {$orient ne $expected} {
    lappend wrong "[$inst getName] $orient, not $expected"
  }
}
verdict macro_orientation [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join $wrong {, }] : "as designed"}]

# Slice pitch, channels and strap landings at the top
if {$level eq "pre_top"} {
  set slices [lsort -integer -index 0 [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "pre_slice" ? [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]] : [continue]}
  }]]
  set strap_pitch [expr {[[odb::dbIntProperty_find $block m7_strap_tracks] getValue] * 64 * $dbu / 1000}]
  set worst_channel 0
  set off_pitch 0
  set previous {}
  foreach slice $slices {
    lassign $slice x0 x1
    if {[llength $previous]} {
      lassign $previous p0 p1
      if {$x0 > $p1} {
        set worst_channel [expr {max($worst_channel, $x0 - $p1)}]
      }
      if {($x0 - $p0) % $strap_pitch} {
        incr off_pitch
      }
    }
    set previous $slice
  }
  set worst_channel [expr {max($worst_channel, [lindex $slices 0 0] - [$die xMin], [$die xMax] - [lindex $slices end 1])}]
  verdict channels [expr {$worst_channel <= $max_channel_target_um * $dbu}] \
    [format "widest %.3f um" [expr {double($worst_channel) / $dbu}]]
  verdict strap_landings [expr {$off_pitch == 0}] \
    [format "slice offsets a whole number of %.3f um M7 strap pitches" [expr {double($strap_pitch) / $dbu}]]
}

# Flops all scan type
set plain {}
set scan 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr scan
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    lappend plain [$inst getName]
  }
}
verdict scan_flops [expr {![llength $plain] && $scan > 0}] "$scan scan flops, [llength $plain] plain [lrange $plain 0 4]"

if {$failures} {
  puts "check_floorplan: FAIL ($failures)"
  exit 1
}
puts "check_floorplan: PASS"
