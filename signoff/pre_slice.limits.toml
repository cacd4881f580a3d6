# Piautos-PRE slice: the specification's limits for the hardened partition
kind = "block"
kit = "asap7"
cells = 48000                  # ceiling: twice the planned 24,000 cells of one slice

[limits]
ir_drop_pct = 0.6              # share of 3% at 1.25x power-virus power (2.4% at 1x); the top holds 1.8

[timing]

# core clock: functional and memory BIST at 900 MHz, scan shift at 100 MHz
[[timing.clock]]
name = "clk_core"
modes = ["func", "bist"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
workload = "test=virus"
corner = "SS"
macro_mw.fakeram7_128x64 = 1.6
macro_mw.fakeram7_256x32 = 1.6

# slice outline at RTL freeze: 125.28 x 164.16 um, 54% utilisation, 1.3:1 with the long side north-south
[[goal]]
figure = "die_area_um2"
max = 20570
