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

# register bus bits that no slice register uses
[[allow]]
what = "unread_input"
names = ["reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]"]
reason = "the register bus is 16 bits wide at every node; the slice's writable registers take bits 5:0 (access limit) and 15 (counter clear)"

# slice ports: budgets from the top's spine stage, as derived in the slice constraints; scan outputs get the test
# budget of a third of the core period, functional outputs the top's 400 ps
[[timing.port]]
name = "*"
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3333]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "req_ready"
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rsp_*"
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "vic_*"
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "fill*_ready"
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "reg_ack"
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "reg_ok"
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "reg_rdata*"
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "busy"
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "bist_done"
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "bist_fail"
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
