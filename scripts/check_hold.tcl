# Worst hold slack of one mode and corner by endpoint class, on signoff's layout and parasitics

source [file dirname [info script]]/judge.tcl
set_thread_count 2
set mode $::env(HOLD_MODE)
set corner $::env(HOLD_CORNER)
set signoff_dir $::env(HOLD_SIGNOFF_DIR)
set margin $::env(HOLD_CLASS_MARGIN)
set case "$mode $corner"

# Libraries, layout and parasitics
# HOLD_LIBERTY names copies of the SEQ libraries in which the clock gates'
# falling CLK to GCLK arc has lost its when condition, as in signoff's own
# timing. With the kit's files, a gate whose SE is held at 1 passes no
# rising edge, and in the shift mode most scan inputs went untimed.
suppress_message STA 1111
suppress_message STA 1212
foreach file $::env(HOLD_LIBERTY) {
  read_liberty $file
}
read_db $signoff_dir/layout/final.odb
set spef $signoff_dir/parasitics/$corner.spef
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# The port budgets ask for clock arrivals, after which the timer keeps each
# net's reduced model and no later set_load reaches it. The SPEF is read
# again, as signoff does.
read_spef $spef
report_parasitic_annotation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Objects of the classes
# The scan flops' hold checks on D and SI each have an arc without a
# condition besides those on SE, so both pins are timed in both modes.
set srams [get_cells -filter "ref_name =~ fakeram*"]
set flops {}
foreach cell [all_registers -edge_triggered -cells] {
  if { ![string match fakeram* [get_property $cell ref_name]] } {
    lappend flops $cell
  }
}
set scan_pins {}
set data_pins {}
foreach pin [all_registers -edge_triggered -data_pins] {
  if { [string match fakeram* [get_property [$pin instance] ref_name]] } {
    continue
  }
  if { [get_property $pin lib_pin_name] eq "SI" } {
    lappend scan_pins $pin
  } else {
    lappend data_pins $pin
  }
}
set sram_pins [get_pins -of_objects $srams -filter "direction == input"]
set flop_inputs [concat $data_pins $scan_pins]
puts "[llength $flops] flops, [llength $scan_pins] scan inputs, [llength $srams] SRAMs"

# Worst hold path to every endpoint of one class, as slack in ps, and the
# path's startpoint
proc class_slacks { args } {
  global starts
  set slacks {}
  foreach path [find_timing_paths -path_delay min {*}$args -group_path_count 10000000 \
    -endpoint_path_count 1 -slack_max 1e30] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set slack [expr { [$path slack] * 1e12 }]
    dict set slacks $endpoint $slack
    set starts($endpoint,$slack) [get_full_name [get_property $path startpoint]]
  }
  return $slacks
}

set classes {
  register "register to register"
  scan "scan"
  sram_pin "SRAM pins"
  sram_read "SRAM read"
  input "input port to register"
  output "register to output port"
  other "other endpoints"
}
set slacks(register) [class_slacks -from $flops -to $data_pins]
set slacks(scan) [class_slacks -from $flops -to $scan_pins]
set slacks(sram_pin) [class_slacks -to $sram_pins]
set slacks(sram_read) [class_slacks -from $srams -to $flop_inputs]
set slacks(input) [class_slacks -from [all_inputs] -to $flop_inputs]
set slacks(output) [class_slacks -from [concat $flops $srams] -to [all_outputs]]

# Endpoints that no class holds, such as clock gate enables and port to port paths
set every [class_slacks]
set slacks(other) {}
dict for {endpoint slack} $every {
  set held 0
  foreach {class title} $classes {
    if { $class ne "other" && [dict exists $slacks($class) $endpoint] } {
      set held 1
    }
  }
  if { !$held } {
    dict set slacks(other) $endpoint $slack
  }
}

# Class table
set worst_of_all 1e30
foreach {class title} $classes {
  set values [dict values $slacks($class)]
  set count [llength $values]
  set under [llength [lmap value $values { if { $value >= $margin } continue; set value }]]
  if { $count == 0 } {
    set worst($class) ""
    puts [format "class  %-5s %-2s  %-24s %10s  %5d of %5d under %s ps" $mode $corner $title "none" \
      0 0 $margin]
    continue
  }
  set worst($class) [tcl::mathfunc::min {*}$values]
  set worst_end($class) [lindex [lsort -real -stride 2 -index 1 $slacks($class)] 0]
  set worst_of_all [expr { min($worst_of_all, $worst($class)) }]
  set under_count($class) $under
  set count_of($class) $count
  puts [format "class  %-5s %-2s  %-24s %+10.2f  %5d of %5d under %s ps" $mode $corner $title \
    $worst($class) $under $count $margin]
}

# Worst path of each class
foreach {class title} $classes {
  if { $worst($class) ne "" } {
    puts [format "worst  %-5s %-2s  %-24s %+10.2f  %s from %s" $mode $corner $title $worst($class) \
      $worst_end($class) $starts($worst_end($class),$worst($class))]
  }
}

# Verdicts on the register and scan classes
foreach class {register scan} {
  set title [dict get $classes $class]
  if { $worst($class) eq "" } {
    judge 0 "$case $title" "no hold path found"
    continue
  }
  judge [expr { $worst($class) >= $margin }] "$case $title" \
    [format "worst %+.2f ps, %d of %d endpoints under %s ps" $worst($class) $under_count($class) \
      $count_of($class) $margin]
}

# The classes together against the timer's worst and signoff's figure
set timer [expr { [sta::worst_slack_cmd min] * 1e12 }]
judge [expr { abs($timer - $worst_of_all) < 0.01 }] "$case classes complete" \
  [format "worst of the classes %+.3f ps, of the design %+.3f ps" $worst_of_all $timer]
set channel [open $signoff_dir/report.json]
set report [read $channel]
close $channel
set figure hold_slack_${mode}_${corner}_ns
set matches [regexp -all -inline "\"$figure\"\\s*:\\s*(\[-+0-9.eE\]+)" $report]
set values [lsort -unique [lmap {match value} $matches { set value }]]
if { [llength $values] != 1 } {
  judge 0 "$case against signoff" "$figure has [llength $values] values in signoff's report"
} else {
  set signoff [expr { [lindex $values 0] * 1000.0 }]
  judge [expr { abs($timer - $signoff) <= 0.5 }] "$case against signoff" \
    [format "%+.3f ps here, %+.3f ps in signoff's report, %+.3f ps apart" $timer $signoff \
      [expr { $timer - $signoff }]]
}

puts "hold check $case: $failures failed"
if { $failures > 0 } {
  exit 1
}
