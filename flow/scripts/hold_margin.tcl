# Hold margin by endpoint class

# Register-to-register and scan paths are repaired to REGISTER_HOLD_MARGIN,
# port paths to PORT_HOLD_MARGIN. The resizer and the ECO take one margin
# for every endpoint, so while they run the minimum delays of the data
# ports are raised by the difference. One margin for all would lengthen the
# hold delays of some 1,175 input paths, which are the setup-critical ones.
# Call it first straight after read_sdc: at_mean_arrival must pick the same
# reference pin as the constraints did, or the maximum delays move too.
proc port_clock { name } {
  if { [string match csr_* $name] || $name in {cfg_rst_n scan_in[15] scan_out[15]} } {
    return cfg_clk
  }
  return core_clk
}

# extra: more credit on top, which hides the port paths from a hold repair
proc credit_port_hold { { extra 0 } } {
  set credit [expr { $::env(REGISTER_HOLD_MARGIN) - $::env(PORT_HOLD_MARGIN) + $extra }]
  # Later calls keep the first call's reference pins.
  if { ![info exists ::port_credit_outside] } {
    set ::port_credit_outside [dict create core_clk [at_mean_arrival core_clk] \
      cfg_clk [at_mean_arrival cfg_clk]]
  }
  set outside $::port_credit_outside
  set count 0
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if { $name in {core_clk cfg_clk scan_en} } {
      continue
    }
    set_input_delay {*}[dict get $outside [port_clock $name]] -min $credit $port
    incr count
  }
  foreach port [all_outputs] {
    set_output_delay {*}[dict get $outside [port_clock [get_full_name $port]]] -min $credit $port
    incr count
  }
  puts "Port hold credit: $credit ps on $count ports"
}
