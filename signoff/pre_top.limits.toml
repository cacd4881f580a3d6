# Piautos-PRE top: the specification's limits for the top level
kind = "block"
kit = "asap7"
cells = 28000                  # ceiling: twice the planned 14,000 cells of the top's own logic

[limits]
ir_drop_pct = 1.8              # share of 3% at 1.25x power-virus power (2.4% at 1x); each slice holds 0.6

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

# register ring clock: 125 MHz, asynchronous to the core clock
[[timing.clock]]
name = "clk_ring"
modes = ["func", "bist"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk_ring"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# host ports: adjacent transaction layer
[[timing.port]]
name = "host*"
modes = ["func", "bist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# fill completions from the flash scheduler, two links
[[timing.port]]
name = "fill*"
modes = ["func", "bist"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# victim records to the flash scheduler across the die, two links
[[timing.port]]
name = "victim*"
modes = ["func", "bist"]
input_ns = [0.0, 0.61]
output_ns = [0.0, 0.61]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# register ring, timed against the ring clock
[[timing.port]]
name = "ring_*"
modes = ["func", "bist"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
workload = "test=virus"
corner = "SS"

# sustained throughput of one slice and uncontended lookup latency, from the bench's workload run
[[goal]]
figure = "bench_hit_interval_cycles"
max = 2.0

[[goal]]
figure = "bench_miss_interval_cycles"
max = 4.0

[[goal]]
figure = "bench_lookup_latency_cycles"
max = 9

# top outline at RTL freeze: 557.28 x 371.52 um, two rows of four slices at a pitch of 136.512 um beside a 20 um spine
[[goal]]
figure = "die_area_um2"
max = 207050
