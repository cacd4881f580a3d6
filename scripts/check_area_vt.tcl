# Utilisation and SLVT share of a level

set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : ""}]
if {$level ni {pre_slice pre_top}} {
  puts "check_area_vt: FAIL LEVEL must be pre_slice or pre_top, not '$level'"
  exit 1
}
set build_root [expr {[info exists ::env(BUILD_ROOT)] ? $::env(BUILD_ROOT) : "build"}]
set out [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : "$build_root/$level"}]
set db_file [file join $out [expr {[info exists ::env(DB)] ? $::env(DB) : "final.odb"}]]
set max_slvt_pct 25.0
set failures 0

proc verdict {name ok detail} {
  global failures
  puts "check_area_vt: [expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
  if {!$ok} {
    incr failures
  }
}

# Count the cells and areas of one database
proc measure {db_file} {
  puts "check_area_vt: reading $db_file"
  set db [odb::dbDatabase_create]
  odb::read_db $db $db_file
  set chip [$db getChip]
  if {$chip eq "NULL"} {
    error "$db_file holds no design"
  }
  set block [$chip getBlock]
  set dbu [expr {double([$block getDefUnits])}]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]

  # Split the instances into macros, physical-only cells and logic cells by flavour
  set figures [dict create name [$block getName] core $core_area macro_area 0.0 cell_area 0.0 \
    logic_area 0.0 fill_area 0.0 macros 0 cells 0 physical 0 logic 0 SL 0 SL_physical 0 unknown {}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      # Clip the macro to the core, since a macro outside it takes no core area
      set box [$inst getBBox]
      set dx [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
      set dy [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
      dict set figures macro_area [expr {[dict get $figures macro_area] + max(0, $dx) * double(max(0, $dy)) / $dbu / $dbu}]
      dict incr figures macros
      continue
    }
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    set slvt [string match *_ASAP7_75t_SL $name]
    dict incr figures cells
    if {[regexp {^(FILLER|TAPCELL|DECAP|TIEHI|TIELO)} $name]} {
      dict incr figures physical
      dict incr figures SL_physical $slvt
      # Fillers and decaps are left out of the area, which they fill to the brim after routing
      if {[regexp {^(FILLER|DECAP)} $name]} {
        dict set figures fill_area [expr {[dict get $figures fill_area] + $area}]
      } else {
        dict set figures cell_area [expr {[dict get $figures cell_area] + $area}]
      }
      continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $name]} {
      dict lappend figures unknown $name
    }
    dict incr figures logic
    dict incr figures SL $slvt
    dict set figures cell_area [expr {[dict get $figures cell_area] + $area}]
    dict set figures logic_area [expr {[dict get $figures logic_area] + $area}]
  }
  odb::dbDatabase_destroy $db
  return $figures
}

if {![file exists $db_file]} {
  puts "check_area_vt: FAIL missing $db_file"
  exit 1
}
if {[catch {measure $db_file} figures]} {
  puts "check_area_vt: FAIL $figures"
  exit 1
}
dict with figures {}
puts [format "check_area_vt: %s core %.1f um2, macros %d on %.1f um2, standard cells %d (%d logic, %d fill, tap, decap and tie)" \
  $name $core $macros $macro_area $cells $logic $physical]
puts [format "check_area_vt: cell area %.1f um2 (logic %.1f, taps and ties %.1f), fillers and decaps %.1f um2 left out" \
  $cell_area $logic_area [expr {$cell_area - $logic_area}] $fill_area]

# Utilisation over the core, and cells alone over the area free of macros
set free [expr {$core - $macro_area}]
if {$free <= 0 || $cells == 0} {
  verdict design 0 "no core area free of macros or no standard cells"
} else {
  puts [format "check_area_vt: utilisation %.1f%% (cells and macros over the core), %.1f%% (cells over the %.1f um2 free of macros)" \
    [expr {100.0 * ($cell_area + $macro_area) / $core}] [expr {100.0 * $cell_area / $free}] $free]
}

# Masters without a flavour suffix would slip past the count
set unknown [lsort -unique [dict get $figures unknown]]
verdict flavours [expr {![llength $unknown]}] \
  [expr {[llength $unknown] ? "masters without a flavour: [lrange $unknown 0 9]" : "every logic cell is R, L or SL"}]

# SLVT share by cell count; the limit applies to the logic cells, the stricter of the two counts
set slvt_all [expr {$SL + $SL_physical}]
set share_logic [expr {100.0 * $SL / max(1, $logic)}]
set share_all [expr {100.0 * $slvt_all / max(1, $cells)}]
puts [format "check_area_vt: SLVT %d of %d logic cells (%.2f%%), %d of %d cells with fill, tap, decap and tie (%.2f%%)" \
  $SL $logic $share_logic $slvt_all $cells $share_all]
verdict slvt_share [expr {$logic > 0 && $share_logic <= $max_slvt_pct}] \
  [format "%.2f%% of the logic cells, limit %.0f%%" $share_logic $max_slvt_pct]

# Over the whole engine, the top's own cells and eight slices
if {$level eq "pre_top"} {
  set slice_file [file join [expr {[info exists ::env(SLICE_DIR)] ? $::env(SLICE_DIR) : "$build_root/pre_slice"}] \
    [file tail $db_file]]
  if {[file exists $slice_file]} {
    if {[catch {measure $slice_file} slice]} {
      puts "check_area_vt: FAIL $slice"
      exit 1
    }
    set engine_logic [expr {$logic + 8 * [dict get $slice logic]}]
    set engine_slvt [expr {$SL + 8 * [dict get $slice SL]}]
    puts [format "check_area_vt: engine SLVT %d of %d logic cells (%.2f%%), for information" \
      $engine_slvt $engine_logic [expr {100.0 * $engine_slvt / max(1, $engine_logic)}]]
  } else {
    puts "check_area_vt: no slice database at $slice_file, engine share not reported"
  }
}

if {$failures} {
  puts "check_area_vt: FAIL ($failures failed)"
  exit 1
}
puts "check_area_vt: PASS"
