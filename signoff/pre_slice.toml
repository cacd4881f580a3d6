include = ["signoff/pre_slice.limits.toml", "signoff/pre_slice.sources.toml"]
design = "designs/pre_slice.json"

[files]
synth = "build/pre_slice/1_synth.v"
odb = "build/pre_slice/final.odb"
gds = "build/pre_slice/final.gds"

# memories: own behavioural models, since the kit ships none for the 128x64 and an OR-ing one for the 256x32
[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

# modes
[[mode]]
name = "func"
sdc = ["flow/constraints/pre_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/pre_slice.shift.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/constraints/pre_slice.bist.sdc"]

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis; the RTL declares the ports and ties scan_out low"

# slice ports: budgets from the top's spine stage, as derived in the slice constraints
[[timing.port]]
name = "*"
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
