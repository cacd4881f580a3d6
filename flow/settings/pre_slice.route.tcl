# Slice flow settings after placement

# scan: chains by location, on the slice's own scan ports
set scan_chain_first 0
set scan_chain_count 14

# Stitch to 475 flops a chain at most, 5% under the specification's 500, so that the flops of a later
# change fit without a new pin count.
set max_chain_flops 475

# clock tree: LVT buffers. Leaves of at most 16 sinks within 24 um keep the clock slew under 60 ps at TT with
# margin; with 20 sinks within 30 um run r3 reached 61.66 ps at six registers of the directory update.
set clock_layers M2-M6
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_cluster_size 16
set cts_cluster_diameter_um 24
set cts_extra_args {}

# repair: slew and capacitance margins, in percent of the library limits
set slew_margin_percent 0
set cap_margin_percent 0
set repair_free_ports {}
# repair: setup margin at global routing. With the scaled M4 to M6 capacitance of the global-route estimate,
# the estimated slack of run r8's 500 worst endpoints exceeded the routed and extracted slack by at most
# 34.5 ps in the slice and 35.2 ps in the top (plan, Timing margin at global routing).
set groute_setup_margin_ps 35

# Reroute only the nets that repair changed
set groute_incremental 1

# repair: slew and capacitance repaired on the global-route parasitics
set repair_design_estimate global_routing

# routing: capacity left on each layer for global routing, router iterations, filler cells
set route_adjustments {M2-M3 0.4 M4-M6 0.2}
set route_iterations 64
set groute_args {}
set filler_cells {}
foreach flavour {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend filler_cells ${cell}_ASAP7_75t_$flavour
  }
}

# clock trunk: none in the slice, whose tree starts at its pin
set clock_trunk 0

# scan enable: a buffered tree from the pin, built with the chains, with at most 24 flops a leaf and 8 buffers a
# branch. Left to repair, one routed net of 64 flops reached 0.471 ns of slew in run r3 against 0.32 ns.
set scan_enable_leaf_loads 24
set scan_enable_branch_loads 8
set scan_enable_masters {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
