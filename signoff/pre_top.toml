include = ["signoff/pre_top.limits.toml", "signoff/pre_top.sources.toml"]
design = "designs/pre_top.json"

[vars]
slice = "build/pre_slice"

[files]
synth = "build/pre_top/1_synth.v"
odb = "build/pre_top/final.odb"
gds = "build/pre_top/final.gds"

# hardened slice, placed eight times
[[macro]]
name = "pre_slice"
lef = "$slice/views/pre_slice.lef"
gds = "$slice/final.gds"
lib = { slow = "$slice/views/pre_slice_SS.lib", fast = "$slice/views/pre_slice_FF.lib", typical = "$slice/views/pre_slice_TT.lib" }

# memories inside the slice
[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

# modes
[[mode]]
name = "func"
sdc = ["flow/constraints/pre_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/pre_top.shift.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/constraints/pre_top.bist.sdc"]

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis; the RTL declares the ports and ties scan_out low"

# test ports: tester budgets, a third of the core period at speed
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.3333]
output_ns = [0.0, 0.3333]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "bist_*"
input_ns = [0.0, 0.3333]
output_ns = [0.0, 0.3333]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 0.3333]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "clk_*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rst_*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# functional ports during scan shift, when the functional budgets of the specification do not apply
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
