# Worst setup and hold paths of each endpoint class of one mode, written as
# OpenSTA's JSON path reports for path_classes.py

source [file dirname [info script]]/../flow/scripts/load.tcl
read_db $::env(CLASS_DB)
read_spef -corner slow $::env(CLASS_SPEF)
read_spef -corner fast $::env(CLASS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CLASS_SDC)
set out $::env(CLASS_DIR)
file mkdir $out

# Endpoint groups
set macros [get_cells -filter "ref_name =~ fakeram*"]
set gates [get_cells -filter "ref_name =~ ICG*"]
set flops {}
foreach cell [all_registers -edge_triggered -cells] {
  set master [get_property $cell ref_name]
  if { ![string match fakeram* $master] && ![string match ICG* $master] } {
    lappend flops $cell
  }
}
set core_inputs {flow_valid flow_data[*] refill_valid refill_addr[*] refill_data[*] sample_ready \
  feature_in_valid feature_in_data[*] core_rst_n}
set core_outputs {flow_ready refill_ready sample_valid sample_data[*] feature_out_valid feature_out_data[*]}

# Class name, then the arguments of find_timing_paths that select it
set classes [list \
  register   [list -from $flops -to $flops] \
  sram_read  [list -from $macros -to $flops] \
  sram_write [list -from $flops -to $macros] \
  clock_gate [list -from $flops -to $gates] \
  flow_in    [list -from [get_ports {flow_valid flow_data[*]}]] \
  refill_in  [list -from [get_ports {refill_valid refill_addr[*] refill_data[*]}]] \
  sample_ready_in [list -from [get_ports sample_ready]] \
  feature_in [list -from [get_ports {feature_in_valid feature_in_data[*]}]] \
  reset_in   [list -from [get_ports core_rst_n] -to [concat $flops $macros $gates]] \
  reset_ready [list -from [get_ports core_rst_n] -to [get_ports {flow_ready refill_ready}]] \
  flow_ready_out [list -from [concat $flops $macros] -to [get_ports flow_ready]] \
  refill_ready_out [list -from [concat $flops $macros] -to [get_ports refill_ready]] \
  sample_out [list -to [get_ports {sample_valid sample_data[*]}]] \
  feature_out [list -to [get_ports {feature_out_valid feature_out_data[*]}]] \
  register_port [list -from [get_ports {csr_*}]] \
  register_port_out [list -to [get_ports {csr_*}]] \
]

# Per class: failing endpoints, and the worst path in JSON, at SS for setup
# and at FF for hold. For input classes the hold path of the worst setup
# endpoint is written too.
set summary [open $out/counts.tsv w]
puts $summary "class\tcheck\tendpoints\tfailing\tworst_ps"
foreach {name selection} $classes {
  foreach {check corner} {max slow min fast} {
    set ends [find_timing_paths -path_delay $check -corner $corner {*}$selection \
      -group_path_count 1000000 -endpoint_path_count 1]
    set failing 0
    set worst ""
    foreach end $ends {
      set slack [expr { [$end slack] * 1e12 }]
      if { $slack < 0 } { incr failing }
      if { $worst eq "" || $slack < $worst } { set worst $slack }
    }
    puts $summary [format "%s\t%s\t%d\t%d\t%s" $name $check [llength $ends] $failing \
      [expr { $worst eq "" ? "none" : [format %.1f $worst] }]]
    if { [llength $ends] == 0 } {
      continue
    }
    report_checks -path_delay $check -corner $corner {*}$selection -format json \
      > $out/${name}_$check.json
    if { $check eq "max" && [string match *_in $name] } {
      set endpoint [get_property [lindex [sta::find_timing_paths -path_delay max -corner slow \
        {*}$selection -group_path_count 1 -endpoint_path_count 1] 0] endpoint]
      report_checks -path_delay min -corner fast {*}$selection -to $endpoint -format json \
        > $out/${name}_same_end_min.json
    }
  }
}
close $summary

# Mean clock arrival of the core registers at each corner, which the port
# budgets count from
set means [open $out/means.tsv w]
puts $means "corner\tmean_ps"
foreach corner {slow fast} {
  puts $means [format "%s\t%.2f" $corner [mean_clock_arrival core_clk $corner]]
}
close $means
