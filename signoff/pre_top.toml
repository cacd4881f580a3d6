include = ["signoff/pre_top.limits.toml", "signoff/pre_top.sources.toml"]
design = "designs/pre_top.json"

[vars]
slice = "build/pre_slice"
# Netlist simulation takes the slice's final netlist. Where none is built (the bench in CI), give -D
# slice_model=rtl/pre_slice.sv, because a model file must exist even for checks that simulate only the RTL.
slice_model = "$slice/final.v"

[files]
synth = "build/pre_top/1_synth.v"
odb = "build/pre_top/final.odb"
gds = "build/pre_top/final.gds"

# hardened slice, placed eight times and simulated as its final netlist
[[macro]]
name = "pre_slice"
lef = "$slice/views/pre_slice.lef"
gds = "$slice/final.gds"
lib = { slow = "$slice/views/pre_slice_SS.lib", fast = "$slice/views/pre_slice_FF.lib", typical = "$slice/views/pre_slice_TT.lib" }
model = ["$slice_model"]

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

# reset synchronisers
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "rst_ring_n"]
to = ["u_test.u_core_reset_sync.stage1_reg", "u_test.u_ring_reset_sync.stage1_reg"]
reason = "each reset pin enters only the first stage of a two-stage synchroniser in its own domain, whose output is the domain's synchronous reset"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_test.core_sync_n_reg", "u_test.ring_sync_n_reg"]
to = ["u_test.u_core_reset_to_ring.stage1_reg", "u_test.u_ring_reset_to_core.stage1_reg"]
reason = "each domain's synchronised reset reaches the other domain only through a two-stage synchroniser there, which tells the ring node and the register access that the other side is in reset"

[[crossing]]
scheme = "reset"
modes = ["bist"]
from = ["rst_core_n", "rst_ring_n"]
to = ["u_test.u_core_reset_sync.stage1_reg", "u_test.u_ring_reset_sync.stage1_reg"]
reason = "test_mode is low during BIST, so the reset pins take the same synchronisers as in functional mode"

[[crossing]]
scheme = "reset"
modes = ["bist"]
from = ["u_test.core_sync_n_reg", "u_test.ring_sync_n_reg"]
to = ["u_test.u_core_reset_to_ring.stage1_reg", "u_test.u_ring_reset_to_core.stage1_reg"]
reason = "test_mode is low during BIST, so each synchronised reset reaches the other domain through the same synchroniser as in functional mode"

# BIST start pin
[[crossing]]
scheme = "synchroniser"
from = ["bist_en"]
to = ["u_test.u_bist_sync.stage1_reg"]
reason = "bist_en comes from the tester at any time and passes a two-stage synchroniser before its rising edge is detected"

# ring handshake
[[crossing]]
scheme = "synchroniser"
from = ["request_toggle_reg", "acknowledge_toggle_reg"]
to = ["u_ring_core.u_request_sync.stage1_reg", "u_ring_node.u_acknowledge_sync.stage1_reg"]
reason = "the request and acknowledge toggles of the ring handshake each pass a two-stage synchroniser in the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["hold_addr[*]_reg", "hold_write_reg", "hold_wdata[*]_reg"]
to = ["reg_addr[*]_reg", "reg_valid[*]_reg", "reg_write_reg", "reg_wdata[*]_reg", "u_ring_core.access_addr_q[*]_reg", "u_ring_core.slice_target_q[*]_reg", "u_ring_core.top_target_q_reg", "u_ring_core.top_valid_q_reg", "acknowledge_rdata[*]_reg"]
reason = "the ring node loads the held packet only before it toggles the request and after the synchronised acknowledge, and the core side samples it only while the synchronised request differs from its acknowledge"

[[crossing]]
scheme = "qualified"
from = ["acknowledge_ok_reg", "acknowledge_rdata[*]_reg"]
to = ["u_ring_node.hold_header_q[*]_reg", "hold_wdata[*]_reg"]
reason = "the core side changes the ok flag and read data only in the cycle it toggles the acknowledge, and the ring node samples them only once the synchronised acknowledge equals its request"

# fixed and unused link bits
[[allow]]
what = "constant_output"
names = ["victim0_record[11]", "victim1_record[11]"]
reason = "bit 11 is the top bit of the global frame and names the slice row. Link 0 carries only the north row (slices 0 to 3) and link 1 only the south row (slices 4 to 7), so the bit is fixed on each link. The victim record of the Piautos-PRE interface (Victim links) keeps the full 12-bit global frame"

[[allow]]
what = "unread_input"
names = [
  "host0_req_addr[0]", "host0_req_addr[1]", "host0_req_addr[2]", "host0_req_addr[3]", "host0_req_addr[4]", "host0_req_addr[5]", "host0_req_addr[6]",
  "host0_req_addr[7]", "host0_req_addr[8]", "host0_req_addr[9]", "host0_req_addr[10]", "host0_req_addr[11]", "host0_req_addr[12]", "host0_req_addr[13]",
  "host0_req_addr[14]", "host0_req_addr[15]", "host0_req_addr[16]", "host0_req_addr[17]", "host0_req_addr[18]", "host0_req_addr[19]", "host0_req_addr[20]",
  "host1_req_addr[0]", "host1_req_addr[1]", "host1_req_addr[2]", "host1_req_addr[3]", "host1_req_addr[4]", "host1_req_addr[5]", "host1_req_addr[6]",
  "host1_req_addr[7]", "host1_req_addr[8]", "host1_req_addr[9]", "host1_req_addr[10]", "host1_req_addr[11]", "host1_req_addr[12]", "host1_req_addr[13]",
  "host1_req_addr[14]", "host1_req_addr[15]", "host1_req_addr[16]", "host1_req_addr[17]", "host1_req_addr[18]", "host1_req_addr[19]", "host1_req_addr[20]",
]
reason = "the engine maps 2 MB segments, so only addr[39:21] is used. The low bits are part of the host link, as the Piautos-PRE interface (Address mapping) gives it, and are ignored"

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
