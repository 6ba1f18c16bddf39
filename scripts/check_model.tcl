# Liberty model against the flat netlist, port by port, at one corner in one mode

source [file dirname [info script]]/judge.tcl
set side $::env(MODEL_SIDE)
set corner $::env(MODEL_CORNER)
set mode $::env(MODEL_MODE)
set design $::env(DESIGN_NAME)
set views $::env(VIEW_DIR)
set work $::env(MODEL_CHECK_DIR)
set tag [dict get {slow ss fast ff} $corner]
if { $mode ne "func" } {
  set tag ${mode}_$tag
}
set sdc $views/${design}_$tag.sdc
set flat_slacks $work/flat_$tag.txt
file mkdir $work

# Kit libraries of the corner
# The kit's cell libraries give hundreds of warnings 1111 and 1212 (arc
# types that differ between corners, timing groups on output pins).
suppress_msg 1111 1212
foreach file $::env([dict get {slow SLOW_LIBERTY fast FAST_LIBERTY} $corner]) {
  read_liberty $file
}

# Worst setup and hold slack at every data port, INF where no path is
# timed. Slacks of outputs give the late and early clock-to-output.
proc port_slacks {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set found [dict create]
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if { $name in $clock_ports } {
      continue
    }
    set slacks [get_property $port direction]
    foreach property {slack_max slack_min} {
      set value [get_property $port $property]
      if { ![string is double -strict $value] || abs($value) > 1e20 } {
        set value INF
      }
      lappend slacks $value
    }
    dict set found $name $slacks
  }
  return $found
}

# Delivered constraints as single commands, the port budgets apart
set channel [open $sdc]
set commands {}
foreach line [split [string map [list "\\\n" " "] [read $channel]] \n] {
  set line [string trim $line]
  if { $line ne "" && [string index $line 0] ne "#" } {
    lappend commands $line
  }
}
close $channel
set reference {\-reference_pin \[get_pins \{([^\}]+)\}\]}
set budgets [lsearch -all -inline -regexp $commands $reference]
set others [lsearch -all -inline -regexp -not $commands $reference]

if { $side eq "flat" } {
  # Routed netlist and parasitics
  read_verilog $views/$design.v
  link_design $design
  read_spef $views/$design.spef

  # Clocks, case analysis, boundary and exceptions of the delivered
  # constraints. write_timing_model sets the session's derates aside, so
  # the model's arcs carry none and both sides are timed without them.
  set kept [lsearch -all -inline -regexp -not $others {^set_timing_derate }]
  set channel [open $work/flat_base_$tag.sdc w]
  puts $channel [join $kept \n]
  close $channel
  read_sdc $work/flat_base_$tag.sdc
  report_worst_slack -max

  # Port budgets in front of the model count from the clock port, not from
  # a register's clock pin. Each budget takes its register's clock latency
  # here, and both sides read the same numbers.
  set numbers {}
  set latencies [dict create]
  foreach line $budgets {
    if { ![regexp "^(set_(?:input|output)_delay) (\[-0-9.\]+) (.*)${reference}(.*)$" $line \
            -> command value before pin after] } {
      error "$sdc: unparsed budget '$line'"
    }
    set side_of_check [expr { [string match "* -min *" " $before $after "] ? "min" : "max" }]
    set latency [get_property [get_pins $pin] arrival_${side_of_check}_rise]
    set sign [expr { $command eq "set_input_delay" ? 1 : -1 }]
    lappend numbers [format "%s %.4f %s%s" $command [expr { $value + $sign * $latency }] $before \
      [string trim $after]]
    dict set latencies $pin $side_of_check $latency
  }
  dict for { pin values } $latencies {
    puts "clock arrival at $pin: [dict get $values] ps"
  }
  set channel [open $work/budgets_$tag.sdc w]
  puts $channel [join $numbers \n]
  close $channel
  read_sdc $work/budgets_$tag.sdc
  report_worst_slack -max
  report_worst_slack -min

  # The model holds one clock-to-output per arc and edge, the late one. Its
  # early slack at an output exceeds the flat one by the spread between
  # the least of the late arrivals from a register and the early arrival.
  set registers [all_registers -clock_pins]
  set outputs [all_outputs]
  set late [dict create]
  foreach edge {-rise_to -fall_to} {
    foreach path_end [find_timing_paths -from $registers $edge $outputs -path_delay max \
                        -endpoint_path_count 1 -group_path_count 100000 -unique_paths_to_endpoint] {
      set port [get_full_name [[$path_end path] pin]]
      set arrival [expr { [$path_end data_arrival_time] * 1e12 }]
      if { ![dict exists $late $port] || $arrival < [dict get $late $port] } {
        dict set late $port $arrival
      }
    }
  }
  set early [dict create]
  foreach path_end [find_timing_paths -from $registers -to $outputs -path_delay min \
                      -endpoint_path_count 1 -group_path_count 100000 -unique_paths_to_endpoint] {
    dict set early [get_full_name [[$path_end path] pin]] [expr { [$path_end data_arrival_time] * 1e12 }]
  }

  set slacks [port_slacks]
  set channel [open $flat_slacks w]
  dict for { port values } $slacks {
    set spread 0
    if { [dict exists $late $port] && [dict exists $early $port] } {
      set spread [format %.4f [expr { [dict get $late $port] - [dict get $early $port] }]]
    }
    puts $channel [list $port {*}$values $spread]
  }
  close $channel
  puts "[llength $budgets] budgets, [llength $kept] other commands, slacks of [dict size $slacks] ports"
  exit
}

# Model in the same context
# A top level holds one instance of the model, every pin on a port of the
# same name.
read_liberty $views/${design}_$tag.lib
set cell [get_lib_cells ${design}_$tag/$design]
set buses [dict create]
set scalars {}
foreach pin [get_lib_pins -of_objects $cell] {
  if { [$pin is_bus] } {
    continue
  }
  set name [get_name $pin]
  set direction [get_property $pin direction]
  if { [regexp {^(.+)\[([0-9]+)\]$} $name -> bus bit] } {
    dict lappend buses $bus $bit
    dict set directions $bus $direction
  } else {
    lappend scalars $name
    dict set directions $name $direction
  }
}
set declarations {}
set connections {}
foreach name $scalars {
  lappend declarations "  [dict get $directions $name] $name;"
  lappend connections ".$name\($name\)"
}
dict for { bus bits } $buses {
  set bits [lsort -integer $bits]
  lappend declarations "  [dict get $directions $bus] \[[lindex $bits end]:[lindex $bits 0]\] $bus;"
  lappend connections ".$bus\($bus\)"
}
set top ${design}_context
set channel [open $work/context_$tag.v w]
puts $channel "module $top ([join [concat $scalars [dict keys $buses]] {, }]);"
puts $channel [join $declarations \n]
puts $channel "  $design block ([join $connections {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $work/context_$tag.v
link_design $top
set kept [lsearch -all -inline -regexp -not $others {^(set_timing_derate|current_design) |get_(pins|cells|nets)}]
set channel [open $work/model_base_$tag.sdc w]
puts $channel [join $kept \n]
close $channel
read_sdc $work/model_base_$tag.sdc
read_sdc $work/budgets_$tag.sdc
report_worst_slack -max
report_worst_slack -min
puts "[llength $kept] of [llength $others] other commands kept"

set model [port_slacks]
set channel [open $work/model_$tag.txt w]
dict for { port values } $model {
  puts $channel [list $port {*}$values]
}
close $channel
set flat [dict create]
set channel [open $flat_slacks]
while { [gets $channel line] >= 0 } {
  dict set flat [lindex $line 0] [lrange $line 1 end]
}
close $channel

# Per port and check, the model within the bound of the flat timing, and
# at outputs the early slack within the bound of the flat one plus the
# spread. The bound is derived in the verification document, section on
# the hand-off views.
set bound [dict get {slow 10.0 fast 6.0} $corner]
set compared 0
set untimed 0
set worst 0.0
set worst_at none
set optimism 0.0
set optimism_at none
set failures_before $failures
foreach port [lsort [dict keys [dict merge $flat $model]]] {
  if { ![dict exists $model $port] } {
    judge 0 "$tag $port" "missing from the model"
    continue
  }
  if { ![dict exists $flat $port] } {
    judge 0 "$tag $port" "missing from the flat netlist"
    continue
  }
  set model_values [lassign [dict get $model $port] direction]
  set flat_values [lassign [dict get $flat $port] flat_direction]
  if { $direction ne $flat_direction } {
    judge 0 "$tag $port" "$direction in the model, $flat_direction in the flat netlist"
    continue
  }
  set spread [lindex $flat_values 2]
  set checks [expr { $direction eq "output" ? {late early} : {setup hold} }]
  foreach check $checks model_slack $model_values flat_slack [lrange $flat_values 0 1] {
    if { $model_slack eq "INF" && $flat_slack eq "INF" } {
      incr untimed
      continue
    }
    if { $model_slack eq "INF" || $flat_slack eq "INF" } {
      set shown [lmap value [list $model_slack $flat_slack] {
        expr { $value eq "INF" ? "untimed" : [format "%.2f ps" $value] }
      }]
      judge 0 "$tag $port $check" "model [lindex $shown 0], flat [lindex $shown 1]: timed on one side only"
      continue
    }
    incr compared
    set expected $flat_slack
    if { $check eq "early" } {
      set expected [expr { $flat_slack + $spread }]
      if { $spread > $optimism } {
        set optimism $spread
        set optimism_at $port
      }
    }
    set difference [expr { $model_slack - $expected }]
    if { abs($difference) > abs($worst) } {
      set worst $difference
      set worst_at "$port $check"
    }
    if { abs($difference) > $bound } {
      judge 0 "$tag $port $check" [format "model %.2f ps, flat %.2f ps%s, off by %+.2f ps" \
        $model_slack $flat_slack [expr { $check eq "early" ? [format " + %.2f ps spread" $spread] : "" }] \
        $difference]
    }
  }
}
judge [expr { $failures == $failures_before && $compared > 0 }] "$tag model against the flat netlist" \
  [format "%d slacks within %.1f ps, worst %+.2f ps at %s, %d untimed on both sides" \
    $compared $bound $worst $worst_at $untimed]
puts [format "      early clock-to-output of the model up to %.2f ps above the flat one, at %s" \
  $optimism $optimism_at]
if { $failures > 0 } {
  error "$failures checks of the $tag model failed"
}
