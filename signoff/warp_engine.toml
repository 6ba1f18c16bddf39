include = "signoff/warp_engine.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/1_synth.v"
odb = "build/flow/results/final.odb"
gds = "build/flow/results/final.gds"

[[macro]]
name = "fakeram_256x64"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Neighbouring blocks: a port buffer drives each input, and each output
# drives a port buffer over about 20 um of wire.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Resets come registered from the cluster's reset synchronizers, early in
# the cycle. The core reset also gates the ready outputs.
[[timing.port]]
name = "core_rst_n"
input_ns = [0.0, 0.3]

[[timing.port]]
name = "cfg_rst_n"
input_ns = [0.0, 3.0]

# Shift mode: the functional ports keep their functional budgets.
[[timing.port]]
name = "flow_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "refill_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "sample_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "feature_in_*"
modes = ["shift"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = "feature_out_*"
modes = ["shift"]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "csr_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan pins in functional mode: scan_en is 0 and the tester holds them, so
# half a cycle of each chain's clock keeps the chain ends constrained.
[[timing.port]]
name = "scan_in[15]"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_out[15]"
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.5]

# Scan pins of the tester, 40% of the shift cycle on each side
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]

# Register port crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_csr_config_side.request_level*", "u_csr_core_side.acknowledge_level*"]
reason = "The request and acknowledge levels of the four-phase handshake each pass a two-flop synchronizer."

[[crossing]]
scheme = "qualified"
from = ["u_csr_config_side.held_write*", "u_csr_config_side.held_address*", "u_csr_config_side.held_data_*", "u_csr_core_side.read_data*"]
reason = "The request words are held while the request level is high, and the read data while the acknowledge level is high. Each word is taken through a clock gate that the synchronized level enables."

# Write data bits that no register field uses
[[allow]]
what = "unread_input"
names = ["csr_wdata[12]", "csr_wdata[13]", "csr_wdata[14]", "csr_wdata[15]", "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]"]
reason = "Every register field lies in write data bits 11 to 0 or 27 to 16, and the register map ignores the other bits."

# Scan, stitched in the physical flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops replace the flops and the chains are stitched after synthesis. scan_en is 0 in functional operation."

# Standard cells' power on the workload at TT, at most 0.9 times release
# 1.2's 18.149 mW (run 018); the SRAMs are left out
[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 16.33

# Own checks of the hand-off views
[[fault]]
name = "dropped_model_arc"
build = "tclsh tests/faults/drop_model_arc.tcl"
command = "make check-model"
says = "sample_valid late: model untimed"
needs = ["build/flow/views/*"]
release = true

[[fault]]
name = "moved_pin"
build = "python3 tests/faults/move_pin.py build/flow/views/warp_engine.lef build/flow/views/warp_engine.lef"
command = "make check-pins"
says = "pin refill_data[224]: shape added"
needs = ["build/flow/views/*"]
release = true
