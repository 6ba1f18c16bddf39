# Warp engine, functional modes (times in ps, loads in fF)
# Sourced by func.sdc and func_1g2.sdc, which set core_period and
# core_reset_delay.

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The flow and signoff set clock_tree_built once the tree exists, and source
# this file again, so that the port budgets below follow the real arrivals.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan held off
# scan_en is 0 in functional operation: the flops take D and the clock
# gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM view is typical only, so it carries twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Neighbouring blocks
# Every input is driven by a neighbour's port buffer. Every output drives a
# neighbour's port buffer (about 0.6 fF) over up to 20 um of M4 or M5 at
# 0.17 fF/um.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# Resets
set_input_delay {*}$core_outside -max $core_reset_delay [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
set_input_delay {*}$cfg_outside -max 3000 [get_ports cfg_rst_n]
set_input_delay {*}$cfg_outside -min 0 [get_ports cfg_rst_n]

# Interface budgets
# Each interface keeps its share of the core period, which is the
# cluster's split between the block and its neighbours.
set flow_delay [expr {0.45 * $core_period}]
set refill_delay [expr {0.50 * $core_period}]
set sample_delay [expr {0.40 * $core_period}]
set feature_delay [expr {0.55 * $core_period}]
set core_scan_delay [expr {0.50 * $core_period}]

# Flow in, west edge
set flow_in [get_ports {flow_valid flow_data[*]}]
set_input_delay {*}$core_outside -max $flow_delay $flow_in
set_input_delay {*}$core_outside -min 0 $flow_in
set_output_delay {*}$core_outside -max $flow_delay [get_ports flow_ready]
set_output_delay {*}$core_outside -min 0 [get_ports flow_ready]

# Refill in, north edge
set refill_in [get_ports {refill_valid refill_addr[*] refill_data[*]}]
set_input_delay {*}$core_outside -max $refill_delay $refill_in
set_input_delay {*}$core_outside -min 0 $refill_in
set_output_delay {*}$core_outside -max $refill_delay [get_ports refill_ready]
set_output_delay {*}$core_outside -min 0 [get_ports refill_ready]

# Sample out, east edge
set sample_out [get_ports {sample_valid sample_data[*]}]
set_output_delay {*}$core_outside -max $sample_delay $sample_out
set_output_delay {*}$core_outside -min 0 $sample_out
set_input_delay {*}$core_outside -max $sample_delay [get_ports sample_ready]
set_input_delay {*}$core_outside -min 0 [get_ports sample_ready]

# Feature bus, west to east
set feature_in [get_ports {feature_in_valid feature_in_data[*]}]
set feature_out [get_ports {feature_out_valid feature_out_data[*]}]
set_input_delay {*}$core_outside -max $feature_delay $feature_in
set_input_delay {*}$core_outside -min 0 $feature_in
set_output_delay {*}$core_outside -max $feature_delay $feature_out
set_output_delay {*}$core_outside -min 0 $feature_out

# Register port, north edge
set csr_in [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]
set csr_out [get_ports {csr_ack csr_rdata[*]}]
set_input_delay {*}$cfg_outside -max 4000 $csr_in
set_input_delay {*}$cfg_outside -min 0 $csr_in
set_output_delay {*}$cfg_outside -max 4000 $csr_out
set_output_delay {*}$cfg_outside -min 0 $csr_out

# Scan chains
# The chains shift only in the shift mode. Half a cycle of each chain's
# clock here keeps the chain ends constrained. Chain 15 is the cfg_clk chain.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max $core_scan_delay [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max $core_scan_delay [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$cfg_outside -max 5000 [get_ports {scan_in[15]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$cfg_outside -max 5000 [get_ports {scan_out[15]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[15]}]

# Register port crossings
# The request and acknowledge levels pass two-flop synchronizers, and the
# request words and read data are held until the synchronized level takes
# them. Each direction is bounded to one core period without clock latency,
# so that the bits of a word arrive together.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# no hold check between unrelated clocks
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# cfg_rst_n also enters the core's two-flop copy of it. Its input delay
# counts against the bound, so the bound is the port's 3 ns plus a core
# period.
set_max_delay [expr {3000 + $core_period}] -ignore_clock_latency -from [get_ports cfg_rst_n] -to [get_clocks core_clk]
# acknowledge level and read data, bounded alike
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
# no hold check between unrelated clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
