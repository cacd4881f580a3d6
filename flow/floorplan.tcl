# Floorplan

source flow/platform.tcl
source flow/scan_swap.tcl
source flow/checks.tcl

read_physical_views
read_timing_views {slow}
read_verilog $out/1_synth.v
link_design $design
read_sdc_strict flow/constraints/$level.func.sdc

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDefUnits]

# Swap every flop for its scan twin
set swapped [swap_scan_flops $block]
puts "floorplan: $swapped flops swapped for scan flops"

# Round up or down to a grid
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}
proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# Sum cell and macro areas
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]

if {$design eq "pre_slice"} {

  # Take the outline from the settings and report the utilisation it gives
  set die_width [snap_up $die_width_um $die_grid_x]
  set die_height [snap_up $die_height_um $die_grid_y]
  set core [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
  set core_area [expr {($die_width - 2 * $core_margin_x) * ($die_height - 2 * $core_margin_y)}]
  puts [format "floorplan: utilisation %.1f%% of the fixed core" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
  initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core -site asap7sc7p5t
  lassign $core core_x0 core_y0 core_x1 core_y1
  puts [format "floorplan: die %.3f x %.3f um" $die_width $die_height]

  # Directory SRAMs in a column at the west edge from the south edge upward, pins facing east
  set directory [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "fakeram7_128x64" ? [$inst getName] : [continue]}
  }]]
  set y $core_y0
  foreach name $directory {
    set height [expr {[[[$block findInst $name] getMaster] getHeight] / double($dbu)}]
    place_macro -macro_name $name -location [list $core_x0 $y] -orientation MY -exact
    set y [snap_up [expr {$y + $height + $macro_gap_um}] $macro_grid_y]
  }

  # Node banks in two columns of two at the east edge below the keep-out, pins facing west
  set nodes [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "fakeram7_256x32" ? [$inst getName] : [continue]}
  }]]
  set bank_master [[$block findInst [lindex $nodes 0]] getMaster]
  set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
  set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
  set east_x [snap_down [expr {$core_x1 - $bank_width}] $macro_grid_x]
  set west_x [snap_down [expr {$east_x - $node_channel_um - $bank_width}] $macro_grid_x]
  set top_y [snap_down [expr {$die_height - $keepout_um - $halo_um - $bank_height}] $macro_grid_y]
  set low_y [snap_down [expr {$top_y - $macro_gap_um - $bank_height}] $macro_grid_y]
  foreach name $nodes location [list [list $west_x $low_y] [list $west_x $top_y] [list $east_x $low_y] [list $east_x $top_y]] {
    place_macro -macro_name $name -location $location -orientation R0 -exact
  }

  # Keep-out at the north-east corner: no cells and no M1 to M4
  set keepout [list [expr {$die_width - $keepout_um}] [expr {$die_height - $keepout_um}] $die_width $die_height]
  create_blockage -region $keepout
  foreach layer {M1 M2 M3 M4} {
    odb::dbObstruction_create $block [$tech findLayer $layer] {*}[lmap value $keepout {expr {round($value * $dbu)}}]
  }

  # End the rows at the keep-out, since row cutting sees only macros
  set keepout_x [expr {round([lindex $keepout 0] * $dbu)}]
  set keepout_y [expr {round([lindex $keepout 1] * $dbu)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $keepout_y || [$box xMax] <= $keepout_x} {
      continue
    }
    set site [$row getSite]
    set sites [expr {($keepout_x - [$box xMin]) / [$site getWidth]}]
    set name [$row getName]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
  }

} else {

  # Slice pitch: a whole number of M7 strap pitches, each a whole number of M7 tracks, so that every slice
  # sees the same strap landings. Take the widest channel within the limit, then the strap pitch nearest the
  # target. The pitch also stays on the M5 track grid, which holds the slice pins.
  set slice_master [$db findMaster pre_slice]
  set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
  set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
  set best {}
  set max_straps [expr {int(ceil(($slice_width + $max_channel_um) / $m7_strap_pitch_min_um))}]
  for {set tracks [expr {int(ceil($m7_strap_pitch_min_um / 0.064))}]} {$tracks * 0.064 <= $m7_strap_pitch_max_um} {incr tracks} {
    for {set straps 1} {$straps <= $max_straps} {incr straps} {
      set pitch_nm [expr {$straps * $tracks * 64}]
      set channel [expr {$pitch_nm / 1000.0 - $slice_width}]
      if {$pitch_nm % 48 || $channel < $min_channel_um || $channel > $max_channel_um} {
        continue
      }
      set distance [expr {abs($tracks * 0.064 - $m7_strap_pitch_um)}]
      if {![llength $best] || $channel > [lindex $best 0] + 1e-6 ||
          (abs($channel - [lindex $best 0]) < 1e-6 && $distance < [lindex $best 1])} {
        set best [list $channel $distance $tracks $straps]
      }
    }
  }
  if {![llength $best]} {
    error "no slice pitch within the channel limits"
  }
  lassign $best channel distance tracks straps
  set strap_pitch [expr {$tracks * 0.064}]
  set pitch [expr {$straps * $strap_pitch}]
  set channel [expr {$pitch - $slice_width}]
  puts [format "floorplan: slice %.3f x %.3f um, pitch %.3f um = %d M7 straps of %d tracks, channel %.3f um" \
    $slice_width $slice_height $pitch $straps $tracks $channel]
  odb::dbIntProperty_create $block m7_strap_tracks $tracks

  # Two rows of four beside the spine
  set south_y [snap_up $channel $macro_grid_y]
  set north_y [snap_up [expr {$south_y + $slice_height + $spine_um}] $macro_grid_y]

  # Hold the rows to the outline of the settings
  set die_width $die_width_um
  set die_height $die_height_um
  set rows_width [expr {4 * $pitch + $channel}]
  set rows_height [snap_up [expr {$north_y + $slice_height + $channel}] $die_grid_y]
  if {abs($rows_width - $die_width) > 0.001 || abs($rows_height - $die_height) > 0.001} {
    error [format "slice rows need %.3f x %.3f um, the outline is %.3f x %.3f um" \
      $rows_width $rows_height $die_width $die_height]
  }
  set core [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
  initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core -site asap7sc7p5t
  puts [format "floorplan: die %.3f x %.3f um, spine %.3f um" $die_width $die_height \
    [expr {$north_y - $south_y - $slice_height}]]

  # North row R0, south row mirrored so that each pin edge faces the spine
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "pre_slice"} {
      continue
    }
    regexp {(\d+)\D*$} [$inst getName] -> index
    set column [expr {$index % 4}]
    set x [expr {$channel + $column * $pitch}]
    if {$index < 4} {
      place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation R0 -exact
    } else {
      place_macro -macro_name [$inst getName] -location [list $x $south_y] -orientation MX -exact
    }
  }
}

# Routing tracks of the kit
source $platform/openRoad/make_tracks.tcl

# Fix macros, then rows, halos and taps
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
tapcell -distance $tap_distance_um -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo_um -halo_width_y $halo_um -row_min_width $row_min_width_um

# Pins by group and edge
set_pin_length -hor_length $pin_length_um -ver_length $pin_length_um
foreach {edge from to patterns} $pin_groups {
  set names [lmap port [get_ports $patterns] {get_name $port}]
  set length [expr {$edge in {bottom top} ? $die_width : $die_height}]
  set region "$edge:[expr {$from * $length}]-[expr {$to * $length}]"
  set_io_pin_constraint -pin_names $names -region $region
}
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -min_distance $pin_spacing_um

# Spread constant drivers
repair_tie_fanout -separation 5 [get_lib_pins */TIELOx1_ASAP7_75t_R/L]
repair_tie_fanout -separation 5 [get_lib_pins */TIEHIx1_ASAP7_75t_R/H]

# Check and write
check_macros_legal $block
report_utilisation $block $out/reports/floorplan_area.txt
write_db $out/2_floorplan.odb
