# Top flow settings after placement

# scan: the top's own chains on the last scan ports; the others go straight to the slices
set scan_chain_first 112
set scan_chain_count 8
set max_chain_flops 500

# clock tree: LVT buffers, routed on M4 to M7. The tree is built and balanced on M5's resistance; left free
# down to M2, run r4's global route put column 1's branches on the thin layers, and its registers spread from
# 664 to 838 ps.
set clock_layers M4-M7
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_cluster_size 20
set cts_cluster_diameter_um 30
set cts_extra_args {}

# scan enable: a buffered tree from the pin, as in the slice. Held constant in every mode, the net is left
# alone by repair, and in run r4 it reached global routing as one net of 2,715 pins.
set scan_enable_leaf_loads 24
set scan_enable_branch_loads 8
set scan_enable_masters {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# repair: slew and capacitance margins, in percent of the library limits. Run r2's spine nets came out of
# routing 40% over the slew limit that repair had met on estimated wires.
set slew_margin_percent 30
set cap_margin_percent 10

# repair: test pins released from their case values while slew is repaired. In run r5 the inverse of
# test_mode reached the eight slice reset gates across the die from one INVx1, at 1.16 ns of slew.
set repair_free_ports {test_mode 0}

# repair: setup margin at global routing. With the scaled M4 to M6 capacitance of the global-route estimate,
# the estimated slack of run r8's 500 worst endpoints exceeded the routed and extracted slack by at most
# 34.5 ps in the slice and 35.2 ps in the top (plan, Timing margin at global routing).
set groute_setup_margin_ps 35

# Reroute only the nets that the timing repair changed. A full reroute after it moved the worst slack from
# +38.1 ps to -180.6 ps in a trial of run r12's top, where the incremental router kept +38.1 ps. Run r3's
# incremental router had not converged after 55 minutes, with the slew repair on global-route parasitics.
set groute_incremental 1

# repair: slew and capacitance repaired on the placement estimate and the buffers legalised before global
# routing. On global-route parasitics OpenROAD 26Q2 reroutes each net that the repair buffers, before the
# buffers are legalised, and stopped there in run r10's top (GRT-0183, heap underflow) on a scan net cut in
# two on either side of slice 5. Later versions restore the edge and go on.
set repair_design_estimate placement

# routing: capacity left on each layer for global routing, router iterations, filler cells
set route_adjustments {M2-M3 0.4 M4-M7 0.2}
set route_iterations 64

# routing: the router weighs each layer's resistance, so that the clock trunk's long nets stay on the upper
# layers. Without it, run r6's first global route put the west half's trunk on M4 and clocked that half 57 ps
# after the east, and setup missed by 48 ps across the halves where it misses by 1 ps with it.
set groute_args {-resistance_aware}
set filler_cells {}
foreach flavour {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend filler_cells ${cell}_ASAP7_75t_$flavour
  }
}

# clock trunk: H-tree to the slices and a tap for the registers, balanced with delay buffers to 10 ps
set clock_trunk 1
set trunk_master BUFx16f_ASAP7_75t_L
set trunk_delay_master BUFx4_ASAP7_75t_L
set trunk_delay_limit 16
set trunk_balance_ps 10

# registers more than this from the spine's centre line hang on a channel tap, one for each cluster of
# registers that lie within trunk_cluster_um of each other
set trunk_spine_reach_um 20
set trunk_cluster_um 35
