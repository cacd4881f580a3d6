# Slice flow settings after placement

# scan: chains by location, on the slice's own scan ports
set scan_chain_first 0
set scan_chain_count 12
set max_chain_flops 500

# clock tree: LVT buffers
set clock_layers M2-M6
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_cluster_size 20
set cts_cluster_diameter_um 30
set cts_extra_args {}

# repair: slew and capacitance margins, in percent of the library limits
set slew_margin_percent 0
set cap_margin_percent 0

# Reroute only the nets that repair changed
set groute_incremental 1

# routing: capacity left on each layer for global routing, router iterations, filler cells
set route_adjustments {M2-M3 0.4 M4-M6 0.2}
set route_iterations 64
set filler_cells {}
foreach flavour {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend filler_cells ${cell}_ASAP7_75t_$flavour
  }
}

# clock trunk: none in the slice, whose tree starts at its pin
set clock_trunk 0
