# Warp engine, scan shift mode (times in ps, loads in fF)

# Clocks
# Both clocks shift at 100 MHz.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The flow and signoff set clock_tree_built once the tree exists, and source
# this file again, so that the port budgets below follow the real arrivals.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Shift
# scan_en is 1 throughout the shift: every flop takes its scan input, the
# clock gates pass the clock and the SRAMs are disabled.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM view is typical only, so it carries twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Neighbouring blocks, as in the functional mode
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# Scan chains
# The tester's scan pins take 40% of the shift cycle on each side. Chain 15
# is the cfg_clk chain, the others are on core_clk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max 4000 [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 4000 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$cfg_outside -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$cfg_outside -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[15]}]

# Functional ports
# They keep the functional budgets, which the slow shift clock meets with
# room, so that no port is left unconstrained.
set_input_delay {*}$core_outside -max 300 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
set_input_delay {*}$cfg_outside -max 3000 [get_ports cfg_rst_n]
set_input_delay {*}$cfg_outside -min 0 [get_ports cfg_rst_n]

set flow_in [get_ports {flow_valid flow_data[*]}]
set_input_delay {*}$core_outside -max 450 $flow_in
set_input_delay {*}$core_outside -min 0 $flow_in
set_output_delay {*}$core_outside -max 450 [get_ports flow_ready]
set_output_delay {*}$core_outside -min 0 [get_ports flow_ready]

set refill_in [get_ports {refill_valid refill_addr[*] refill_data[*]}]
set_input_delay {*}$core_outside -max 500 $refill_in
set_input_delay {*}$core_outside -min 0 $refill_in
set_output_delay {*}$core_outside -max 500 [get_ports refill_ready]
set_output_delay {*}$core_outside -min 0 [get_ports refill_ready]

set sample_out [get_ports {sample_valid sample_data[*]}]
set_output_delay {*}$core_outside -max 400 $sample_out
set_output_delay {*}$core_outside -min 0 $sample_out
set_input_delay {*}$core_outside -max 400 [get_ports sample_ready]
set_input_delay {*}$core_outside -min 0 [get_ports sample_ready]

set feature_in [get_ports {feature_in_valid feature_in_data[*]}]
set feature_out [get_ports {feature_out_valid feature_out_data[*]}]
set_input_delay {*}$core_outside -max 550 $feature_in
set_input_delay {*}$core_outside -min 0 $feature_in
set_output_delay {*}$core_outside -max 550 $feature_out
set_output_delay {*}$core_outside -min 0 $feature_out

set csr_in [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]
set csr_out [get_ports {csr_ack csr_rdata[*]}]
set_input_delay {*}$cfg_outside -max 4000 $csr_in
set_input_delay {*}$cfg_outside -min 0 $csr_in
set_output_delay {*}$cfg_outside -max 4000 $csr_out
set_output_delay {*}$cfg_outside -min 0 $csr_out

# Register port crossings
# No chain mixes the clocks, so the only paths between them are the
# functional crossings. They keep the functional mode's bound of one core
# cycle without clock latency.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# no hold check between unrelated clocks
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# cfg_rst_n into the core's copy of it, after the port's 3 ns
set_max_delay 4000 -ignore_clock_latency -from [get_ports cfg_rst_n] -to [get_clocks core_clk]
# acknowledge level and read data, bounded alike
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
# no hold check between unrelated clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
