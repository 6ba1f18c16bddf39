include = "signoff/warp_engine_eco.limits.toml"
design = "build/eco/source/design.json"
name = "warp_engine_eco"
patience = 4

# Release 1.2: the patched copy's resynthesis and the edited layout
[files]
synth = "build/eco/synth/results/1_synth.v"
odb = "build/eco/layout/results/final.odb"
gds = "build/eco/layout/results/final.gds"

# Release 1.1's final database
[frozen]
start = "build/flow/results/final.odb"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "Release 1.2 changes the function in metal only. It rewires 15 spare cells, placed and tied in release 1.1, and routes only the nets whose pins change, so every cell and filler, the clock tree, the ports, the pins and the outline stay as they are. Signals route no higher than M7, so the power mesh on M8 and M9 and its vias from M7 stay as well. The logic changes by the patch, so it is not kept."

# The settings below repeat those of the block's own configuration, whose
# [files] and design an include cannot replace.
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

# Own checks of the hand-off views and of the start against release 1.1
[[fault]]
name = "dropped_model_arc"
build = "tclsh tests/faults/drop_model_arc.tcl build/eco/views/warp_engine_ss.lib"
command = "make eco-check-model"
says = "sample_valid late: model untimed"
needs = ["build/eco/views/*", "build/eco/layout/results/final.odb", "build/eco/layout/results/final.spef"]
release = true

[[fault]]
name = "moved_base_cell"
build = "python3 tests/faults/move_base_cell.py"
command = "make eco-base-check"
says = "FAIL  fingerprint differs from release 1.1's"
needs = ["build/flow/results/final.odb", "build/flow/results/final.gds"]
release = true
