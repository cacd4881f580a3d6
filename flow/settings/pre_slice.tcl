# Slice flow settings

set design pre_slice
set macro_masters {fakeram7_128x64 fakeram7_256x32}

# synthesis
set synth_flavours {R L}
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFL* DHL* DLL* DFFASR*}
set synth_period_ps 1111
# The kit flow's area script balances deep logic for delay and met the slice's clock where the default did not.
set abc_script {$::env(FLOW_HOME)/scripts/abc_area.script}

# floorplan: outline fixed at RTL freeze, run r3's die at 54% utilisation, long side north-south
set die_width_um 125.28
set die_height_um 164.16
set core_margin_x 1.08
set core_margin_y 2.16
set die_grid_x 0.432
set die_grid_y 2.16

# floorplan: macros
set macro_grid_x 0.054
set macro_grid_y 2.16
set macro_gap_um 2.16
set halo_um 2.0
set node_channel_um 10.0
set keepout_um 14.0
set tap_distance_um 25
set row_min_width_um 2.0

# floorplan: pins on the spine edge, west to east as fractions of the edge
set pin_groups {
  bottom 0.22 0.40 {req_* rsp_*}
  bottom 0.40 0.49 {reg_* rst_core_n bist_start busy bist_done bist_fail}
  bottom 0.495 0.505 {clk_core}
  bottom 0.51 0.57 {test_mode scan_en scan_in* scan_out*}
  bottom 0.57 0.95 {vic_* fill0_* fill1_*}
}
set pin_layers_horizontal {M4}
set pin_layers_vertical {M5}
set pin_length_um 0.24
set pin_spacing_um 0.096
set max_signal_layer M6

# power grid: rails, M5 straps over the SRAM rails, M6 straps as supply pins, a pair beside the keep-out
set rail_width_um 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set keepout_strap_gap_um 0.5

# power grid: M5 straps of the SRAM grid, a rail every 1.08 um across each SRAM's M4 rails
set sram_m5_strap {width 0.12 spacing 0.42 pitch 1.08 offset 0.3}

# placement: timing repair may also swap critical cells to SLVT, held to a quarter of the cells
set place_flavours {R L SL}
set place_density 0.62
set setup_margin_ps 0
set hold_margin_ps 10
set unstitched_endpoints {}
