include = "signoff/pre_top.limits.toml"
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
