# Clock and port entries of the 1.2 GHz grade's mode, func_1g2, shared by
# the grade's configuration and the metal-only trial's. The figures are
# the specification's.

# Core clock of the grade, 1.2 GHz at SS 0.63 V 100 C
[[timing.clock]]
name = "core_clk"
modes = ["func_1g2"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "cfg_clk"
modes = ["func_1g2"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Interface budgets of the grade, each the interface's share of the core
# period; each ready output keeps its interface's share.
[[timing.port]]
name = "flow_*"
modes = ["func_1g2"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = "refill_*"
modes = ["func_1g2"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "sample_*"
modes = ["func_1g2"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "feature_in_*"
modes = ["func_1g2"]
input_pct = [0.0, 55.0]

[[timing.port]]
name = "feature_out_*"
modes = ["func_1g2"]
output_pct = [0.0, 55.0]

[[timing.port]]
name = "csr_*"
modes = ["func_1g2"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# One synchronizer flop of the cluster drives the core reset, about 140 ps
# of clock-to-output and wire at SS.
[[timing.port]]
name = "core_rst_n"
modes = ["func_1g2"]
input_ns = [0.0, 0.2]

# Scan pins in the grade's functional mode, half a cycle of each chain's
# clock, as at 1.0 GHz
[[timing.port]]
name = "scan_in[15]"
modes = ["func_1g2"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_out[15]"
modes = ["func_1g2"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_in*"
modes = ["func_1g2"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = "scan_out*"
modes = ["func_1g2"]
output_pct = [0.0, 50.0]
