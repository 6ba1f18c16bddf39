# Settings of the block that follow the implementation, shared by every
# configuration of the block: port drivers and loads, shift and scan port
# budgets, crossings, inserted scan and allowed items.

[[macro]]
name = "fakeram_256x64"

# Neighbouring blocks: a port buffer drives each input, and each output
# drives a port buffer over about 20 um of wire.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# The core reset comes registered from the cluster's reset synchronizer,
# early in the cycle, and also gates the ready outputs. The 1.2 GHz grade
# has its own figure.
[[timing.port]]
name = "core_rst_n"
modes = ["func", "shift"]
input_ns = [0.0, 0.3]

# The configuration reset comes registered from the cluster's reset
# synchronizer, early in the cycle.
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
scheme = "synchroniser"
from = ["cfg_rst_n"]
to = ["u_csr_core_side.u_config_sync.stage1*"]
reason = "The core takes a register request only once its copy of the configuration reset, through the two-flop synchronizer wrapper that the core reset clears, shows the configuration side out of reset. The configuration side's own flops take cfg_rst_n synchronously."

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

# Register port at a configuration reset with cfg_clk stopped
# A write raised during a core reset and cut by a configuration reset must
# never be performed. No run of the locked bench tells the core's copy of
# cfg_rst_n from a constant 1 (a surviving mutant in run 041).
[[extra_bench]]
top = "csr_reset_tb"
files = ["tests/csr_reset/csr_reset_tb.sv"]
