# Standard-cell power of a flow database on the workload, at TT before sign-off,
# or its leakage at SS

foreach file $::env(POWER_ESTIMATE_LIBERTY) {
  read_liberty $file
}
read_db $::env(POWER_ESTIMATE_DB)

# Parasitics: the signoff extraction where there is one, else the flow's
# estimate with clock wires at M5's values, as the clock tree stage uses
if { [info exists ::env(POWER_ESTIMATE_SPEF)] && $::env(POWER_ESTIMATE_SPEF) ne "" } {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(POWER_ESTIMATE_SPEF)] 1]
  read_spef $::env(POWER_ESTIMATE_SPEF)
  sta::set_path_divider /
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -$::env(POWER_ESTIMATE_PARASITICS)
}

# Boundary of the configuration: a BUFx4 drives each input, 4 fF on each output
set_cmd_units -time ns -capacitance pF
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y -input_transition_rise 0 -input_transition_fall 0 [all_inputs]
set_load 0.004 [all_outputs]

# Activity of the signoff run's gate-level simulation
namespace eval ::so {}
source $::env(POWER_ESTIMATE_ACTIVITY)

# Clock cells that the simulated netlist did not have take the activity of
# the clock gate or port above them.
proc activity_name { pin } {
  return [string map {\\ {} / .} [get_full_name $pin]]
}
proc clock_source_activity { inst } {
  while { 1 } {
    set input [lindex [get_pins -of_objects $inst -filter "direction == input"] 0]
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
    if { $driver eq "" } {
      return $::so::activity([get_full_name [get_ports -of_objects [get_nets -of_objects $input]]])
    }
    set inst [$driver instance]
    if { [string match ICG* [get_property $inst ref_name]] } {
      return $::so::activity([activity_name $driver])
    }
  }
}
set added 0
foreach inst [get_cells -quiet {clkbuf_* clock_trim_* sram_clock_*}] {
  set activity ""
  foreach pin [get_pins -of_objects $inst] {
    if { [info exists ::so::activity([activity_name $pin])] } {
      continue
    }
    if { $activity eq "" } {
      set activity [clock_source_activity $inst]
    }
    sta::set_power_pin_activity $pin {*}$activity
    incr added
  }
}

set table [open $::env(POWER_ESTIMATE_TABLE) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set cells 0.0
set leakage 0.0
set macros 0.0
foreach inst [sta::network_leaf_instances] {
  set power [sta::instance_power $inst [sta::cmd_scene]]
  set cell [get_property $inst ref_name]
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell {*}$power] \t]
  if { [string match fakeram* $cell] } {
    set macros [expr { $macros + [lindex $power 3] }]
  } else {
    set cells [expr { $cells + [lindex $power 3] }]
    set leakage [expr { $leakage + [lindex $power 2] }]
  }
}
close $table
puts "Clock pins given the activity of their source: $added"
puts [format "Standard cells %.3f mW, of which leakage %.4f mW; SRAM abstract %.3f mW" \
  [expr { $cells * 1e3 }] [expr { $leakage * 1e3 }] [expr { $macros * 1e3 }]]
