# Top flow settings

set design pre_top
set macro_masters {pre_slice}

# synthesis
set synth_flavours {R L}
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFL* DHL* DLL* DFFASR*}
set synth_period_ps 1111
# Run r5's synthesis recoded the ring node's state one-hot, which the rtl check could not match to the RTL.
set synth_keep_encoding 1
# The kit flow's area script balances deep logic for delay and met the slice's clock where the default did not.
set abc_script {$::env(FLOW_HOME)/scripts/abc_area.script}

# floorplan: outline fixed at RTL freeze, run r3's; the slice rows and channels must fill it exactly
set die_width_um 557.28
set die_height_um 371.52
set min_channel_um 4.0
set max_channel_um 12.0
set spine_um 20.0
set core_margin_x 1.08
set core_margin_y 2.16
set die_grid_y 2.16

# floorplan: macros and taps
set macro_grid_x 0.048
set macro_grid_y 0.27
set halo_um 1.0
set tap_distance_um 25
set row_min_width_um 2.0

# floorplan: pins by edge, as fractions of the edge
set pin_groups {
  left   0.40 0.60 {host0_* host1_*}
  right  0.40 0.60 {fill0_* fill1_* victim0_* victim1_*}
  bottom 0.40 0.48 {ring_* clk_ring rst_ring_n}
  bottom 0.49 0.51 {clk_core rst_core_n}
  bottom 0.52 0.62 {test_mode scan_en bist_*}
}

# scan pins of each slice column at the foot of a channel beside it, and the top's own chains with column 2
foreach {column from to} {0 0.002 0.019  1 0.246 0.263  2 0.52 0.62  3 0.735 0.755} {
  set names {}
  foreach slice [list $column [expr {$column + 4}]] {
    for {set chain [expr {14 * $slice}]} {$chain < 14 * $slice + 14} {incr chain} {
      lappend names scan_in\[$chain\] scan_out\[$chain\]
    }
  }
  if {$column == 2} {
    for {set chain 112} {$chain < 120} {incr chain} {
      lappend names scan_in\[$chain\] scan_out\[$chain\]
    }
  }
  lappend pin_groups bottom $from $to $names
}
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set pin_length_um 0.24
set pin_spacing_um 0.096
set max_signal_layer M7

# power grid: rails and lower straps in the spine and channels
set rail_width_um 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}

# power grid: M7 straps, a rail about every 5 um; the floorplan fixes the pitch with the slice pitch. The pitch
# is half the plan's 10 um, because grid trials on run r2's placement lost most of the drop between landings.
# Each strap pitch holds two pairs of 0.64 um straps, the widest M7 that the deck allows.
set m7_strap_pitch_um 5.0
set m7_strap_pitch_min_um 4.5
set m7_strap_pitch_max_um 5.5
set m7_strap_pairs 2
set m7_strap_width_um 0.64
set m7_strap_offset_um 2.0

# power grid: bumps of each rail at 50 um, and an M8 and M9 mesh of 10 um a rail. A bump's current then
# spreads over five straps of each layer before it reaches the M7 straps. Bumps of the two rails stand 25 um
# apart, an odd multiple of the 5 um between straps, so each bump stays on straps of its own rail.
set bump_pitch_um 50.0
set mesh_pitch_um 10.0
set mesh_width_um 2.0
set mesh_offset_um 5.0

# placement: timing repair may also swap critical cells to SLVT, held to a quarter of the cells
set place_flavours {R L SL}
set place_density 0.60
set setup_margin_ps 0
set hold_margin_ps 10

# The scan outputs of the unstitched slices have no arcs yet, so the constraint check lists them apart.
set unstitched_endpoints {scan_out*}
