# Timing repair on the routed database by threshold-voltage swaps

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/timing_summary.tcl
source [file dirname [info script]]/hold_margin.tcl
load_design $::env(RESULTS_DIR)/5_2_route_eco.odb
set block [ord::get_db_block]

# Extracted parasitics
# Extraction drops the router's patches from the database, so the SPEF
# comes from a session of its own.
set spef $::env(RESULTS_DIR)/5_2_route_eco.spef
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
credit_port_hold
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
report_corner_timing "Before the ECO"

# Only swaps between the threshold-voltage flavours of a cell, which share
# footprint and pins, so the routing stays as it is. Routing the changed
# nets again took the router longer than the first route, and it stalled
# at some 560 spacing markers on M1 and M2. The resizer's own swaps also
# change drive strength and turn delay cells into buffers, whose pins
# differ, so the swaps are made here.
proc flavour { master_name } {
  if { [regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master_name -> stem vt] } {
    return [list $stem $vt]
  }
  return {}
}
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# A swap on a database with global routes stops the router's change
# tracking (signal 11 in addDirtyNet) unless incremental routing has
# started. It is never ended, since no net is routed again.
global_route -start_incremental

# Cells on the worst path of each failing endpoint move one flavour at a
# time, and a round that makes the other check worse is taken back.
set faster { R L L SL }
set slower { SL L L R }
proc path_cells { path_delay slack_max corner } {
  set lists {}
  foreach path [find_timing_paths -path_delay $path_delay -group_path_count 1000 \
                  -endpoint_path_count 1 -slack_max $slack_max -corner $corner] {
    set start [get_full_name [get_property $path startpoint]]
    set in_data 0
    set pins {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if { [get_full_name $pin] eq $start } {
        set in_data 1
      }
      # An output port at the path's end is no cell's pin
      if { $in_data && [get_property $pin direction] eq "output"
           && [get_pins -quiet [get_full_name $pin]] ne "" } {
        lappend pins [get_full_name $pin]
      }
    }
    lappend lists $pins
  }
  return $lists
}
proc worst { corner path_delay } {
  return [expr { [sta::worst_slack_scene [sta::find_scene $corner] $path_delay] / [sta::unit_scale time] }]
}
# Spare cells stay as placed: the combinational ones are dont_touch, and
# the spare flops, which the tree builder needs free, are left out here by
# name.
proc is_spare { inst } {
  return [string match spare_* [get_full_name $inst]]
}
proc swap_all { picks steps } {
  set undo {}
  dict for { name inst } $picks {
    set master [[$inst cell] name]
    lassign [flavour $master] stem vt
    replace_cell $inst ${stem}[dict get $steps $vt]
    lappend undo $inst $master
  }
  return $undo
}
proc take_back { undo } {
  foreach { inst master } $undo {
    replace_cell $inst $master
  }
}

# Flavour changes toward SLVT stop short of the specification's share,
# counted over the logic cells without the spares, the stricter of the two
# counts that the floorplan check judges.
proc slvt_room { picks } {
  set cells [get_cells -filter "ref_name !~ TAPCELL* && ref_name !~ fakeram* && full_name !~ spare_*"]
  set slvt [llength [get_cells -filter "ref_name =~ *_SL && ref_name !~ TAPCELL* && full_name !~ spare_*"]]
  return [expr { $slvt + [dict size $picks] <= int($::env(SLVT_LIMIT) * [llength $cells]) }]
}

# Setup
# Every cell of the path that has a faster flavour moves one step.
for { set round 1 } { $round <= 6 } { incr round } {
  set before_setup [worst slow max]
  set before_hold [worst fast min]
  if { $before_setup >= $::env(ECO_SETUP_MARGIN) } {
    break
  }
  set picks [dict create]
  foreach pins [path_cells max $::env(ECO_SETUP_MARGIN) slow] {
    foreach name $pins {
      set inst [[get_pins $name] instance]
      set parts [flavour [[$inst cell] name]]
      if { $parts ne "" && [lindex $parts 1] ne "SL" && ![string match SDFH* [[$inst cell] name]]
           && ![is_spare $inst] } {
        dict set picks [get_full_name $inst] $inst
      }
    }
  }
  if { [dict size $picks] == 0 || ![slvt_room $picks] } {
    break
  }
  set undo [swap_all $picks $faster]
  puts [format "Setup round %d: %d swaps, slow setup %.1f -> %.1f ps, fast hold %.1f -> %.1f ps" \
    $round [dict size $picks] $before_setup [worst slow max] $before_hold [worst fast min]]
  if { [worst slow max] <= $before_setup || [worst fast min] < min($before_hold, 0) } {
    take_back $undo
    puts "  taken back"
    break
  }
}
report_corner_timing "After the setup swaps"

# Slew
# The driver of each net over the slew limit moves to a faster flavour.
for { set round 1 } { $round <= 2 } { incr round } {
  set before_hold [worst fast min]
  set picks [dict create]
  sta::with_output_to_variable report {
    report_check_types -max_slew -violators
  }
  foreach { line name } [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $report] {
    set pin [get_pins -quiet $name]
    if { $pin eq "" } {
      set pin [get_ports $name]
    }
    set net [get_nets -quiet -of_objects $pin]
    if { $net eq "" } {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set inst [$driver instance]
      set parts [flavour [[$inst cell] name]]
      if { $parts ne "" && [lindex $parts 1] ne "SL" && ![is_spare $inst] } {
        dict set picks [get_full_name $inst] $inst
      }
    }
  }
  if { [dict size $picks] == 0 || ![slvt_room $picks] } {
    break
  }
  set undo [swap_all $picks $faster]
  puts [format "Slew round %d: %d swaps, fast hold %.1f -> %.1f ps" \
    $round [dict size $picks] $before_hold [worst fast min]]
  if { [worst fast min] < min($before_hold, 0) } {
    take_back $undo
    puts "  taken back"
    break
  }
}
report_check_types -max_slew -violators

# Hold
# The cell of the path with the most setup slack moves to a slower
# flavour, the launching flop of a scan path too. Cells with no setup path
# stay as they are.
# A round is judged by the hold missing under the margin, summed over the
# endpoints, and may not make the worst hold any worse below zero. Judged
# by the worst endpoint alone, run 027 took back every round, since its
# worst was a port path with no cell that may be slowed, and a scan path
# at +4.24 ps stayed under the specification's 6 ps.
proc hold_shortfall { margin } {
  set sum 0.0
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max $margin -corner fast] {
    set sum [expr { $sum + $margin - [get_property $path slack] }]
  }
  return $sum
}
set hold_margin $::env(REGISTER_HOLD_MARGIN)
set setup_reserve 15
for { set round 1 } { $round <= 8 } { incr round } {
  set before_setup [worst slow max]
  set before_hold [worst fast min]
  if { $before_hold >= $hold_margin } {
    break
  }
  set before_shortfall [hold_shortfall $hold_margin]
  set picks [dict create]
  foreach pins [path_cells min $hold_margin fast] {
    set best ""
    set best_slack 0
    foreach name $pins {
      set pin [get_pins $name]
      set inst [$pin instance]
      set master [[$inst cell] name]
      set parts [flavour $master]
      if { $parts eq "" || [lindex $parts 1] eq "R" || [is_spare $inst] } {
        continue
      }
      set slack [get_property $pin slack_max]
      if { $slack > $setup_reserve && $slack < 1e6 && $slack > $best_slack } {
        set best $inst
        set best_slack $slack
      }
    }
    if { $best ne "" } {
      dict set picks [get_full_name $best] $best
    }
  }
  if { [dict size $picks] == 0 } {
    break
  }
  set undo [swap_all $picks $slower]
  set shortfall [hold_shortfall $hold_margin]
  puts [format "Hold round %d: %d swaps, fast hold %.1f -> %.1f ps, under the margin %.1f -> %.1f ps, slow setup %.1f -> %.1f ps" \
    $round [dict size $picks] $before_hold [worst fast min] $before_shortfall $shortfall \
    $before_setup [worst slow max]]
  if { $shortfall >= $before_shortfall || [worst fast min] < min($before_hold, 0)
       || [worst slow max] < min($before_setup, $::env(ECO_SETUP_MARGIN)) } {
    take_back $undo
    puts "  taken back"
    break
  }
}
report_corner_timing "After the hold swaps"

# Every change must be a swap of flavour in place
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $masters_before $name] } {
    error "the ECO added $name"
  }
  set before [dict get $masters_before $name]
  set after [[$inst getMaster] getName]
  if { $before ne $after } {
    if { [lindex [flavour $before] 0] ne [lindex [flavour $after] 0] } {
      error "the ECO changed $name from $before to $after"
    }
    puts "  $name: $before -> $after"
    incr changed
  }
}
if { [$block getInsts] ne "" && [llength [$block getInsts]] != [dict size $masters_before] } {
  error "the ECO removed cells"
}
puts "ECO: $changed cells swapped"
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]]
       && [dict get $masters_before [$inst getName]] ne [[$inst getMaster] getName] } {
    error "the ECO changed the spare [$inst getName]"
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $::env(RESULTS_DIR)/5_3_eco.odb
