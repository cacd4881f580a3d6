# Slice ECO settings

# ECO on the routed slice: margins of the last repairs, the clock slew target at TT (sign-off allows 60 ps), the
# sizes that a slow clock leaf's buffer steps through, and the group size and buffer for splitting a net that still
# misses its slew limit. Hold inside a block can read 4 to 6 ps worse in flat timing with the top than alone, so
# the ECO keeps 8 ps.
set eco_setup_margin_ps 5
set eco_hold_margin_ps 8
set eco_slew_margin_percent 10
set eco_cap_margin_percent 10
set eco_clock_slew_ps 55
set eco_clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set eco_split_loads 12
set eco_split_buffer BUFx4_ASAP7_75t_R

# a clock net whose registers' centre lies farther than this from its driver gets a leaf buffer there
set eco_clock_reach_um 50
set eco_clock_leaf_buffer BUFx8_ASAP7_75t_L

# the buffer that drives a net whose slew still misses after repair, as the driver's new size or beside it
set eco_drive_buffer BUFx16f_ASAP7_75t_R

# detailed routing of the whole slice after the edits, from the global routes, as in the routing stage: the clock
# gates' delay buffers sit on clock nets, and routing around them alone left markers between the clock trunk's
# wires and the rails
set eco_full_reroute 1

# detailed routing attempts, each after dropping the wires of a net whose pin the router could not reach
set eco_route_attempts 4

# rounds: one
set eco_rounds 1

# clock gates: a gated branch whose earliest sink comes more than 60 ps before the latest sink of the core clock
# gets up to three delay buffers at its gate, so that the skew stays within the limit of 80 ps (plan, Clocking)
set eco_gated_clock clk_core
set eco_gated_skew_ps 60
set eco_gated_buffers 3
set eco_gated_buffer BUFx4_ASAP7_75t_L

# the buffer at an input port that reaches other logic
set eco_port_buffer BUFx2_ASAP7_75t_R
