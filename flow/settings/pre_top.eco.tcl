# Top ECO settings

# ECO on the routed top: margins of the last repairs, the clock slew target at TT (sign-off allows 60 ps), the
# sizes that a slow clock leaf's buffer steps through, and the group size and buffer for splitting a net that still
# misses its slew limit.
set eco_setup_margin_ps 5
set eco_hold_margin_ps 5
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

# detailed routing of the whole top after the edits, from the global routes, as in the routing stage
set eco_full_reroute 1

# detailed routing attempts, each after dropping the wires of a net whose pin the router could not reach
set eco_route_attempts 4

# rounds: each later round drives, on the last round's extracted wires, the nets that still miss a slew or
# capacitance limit; its buffers for a long wire keep this far off the slices, one for each stage length. In a
# trial on run r12's top, BUFx16f stages of 54 um met the slew limit and one of 169 um missed it by 12.6 ps.
set eco_rounds 5
set eco_block_clearance_um 0.5
set eco_stage_um 100

# later rounds: the driver of a net whose slew lies above this (90% of the kit's 320 ps at SS) takes its SLVT
# flavour. In a trial on run r12's top, the second round's reroute put two nets that it had not changed 1.8 and
# 9.3 ps over the limit.
set eco_near_slew_ps 288

# clock gates: the top's trunk balances its gated branches
set eco_gated_skew_ps ""

# the buffer at an input port that reaches other logic
set eco_port_buffer BUFx2_ASAP7_75t_R
