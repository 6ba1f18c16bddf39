# Repairs on the routed database that need wires of their own, judged on
# its extraction, then routed again by the detailed router
#
# The ECO after this stage only swaps flavours, which keeps every wire. Three
# kinds of miss need more. The first two come from wires that the
# estimates of the earlier stages read short:
#
# - A register far from its clock leaf buffer. The tree builder clusters by
#   place, and at the block's west and east edges some leaves reach their
#   feature bus registers over 40 um. In run 037 the leaf at x = 62 um
#   clocked two registers at x = 23 um, whose clock pins read 75.9 ps of
#   slew at TT against the 60 ps limit, and the later edge made one of them
#   miss hold at FF by 7.7 ps. Each clock pin over ROUTE_ECO_CLOCK_SLEW at
#   SS moves to the leaf net of the same tree (the same clock root or gate)
#   whose buffer is nearest, among those whose output arrives within
#   ROUTE_ECO_LATENCY_TOLERANCE of its own leaf's at SS.
# - A load still over the slew limit's aim. In run 037 a BUFx16f SLVT that
#   slew repair had put on a 32-load net drove 26 of them some 75 um away,
#   and 22 of them read up to 343 ps of slew at FF against the 320 ps limit,
#   where global route's estimate had read them under slew repair's aim.
#   Where at least ROUTE_ECO_SPLIT_LOADS loads of a net read over 320 ps
#   less ROUTE_ECO_SLEW_MARGIN percent at any corner, they get a
#   SPLIT_BUFFER at their centre, as at global route. A net with fewer such
#   loads is a weak driver's, which the ECO's flavour swaps serve: in run
#   037 they cleared 14 such nets, and a buffer beside one or two loads
#   would leave the long wire to it as slow as before. The swaps also
#   cleared a net whose loads read under the limit (the margin's reason is
#   in the make file).
# - An input port path under PORT_HOLD_MARGIN at FF. Port chains are sized
#   at global route, where a cell with no free site beside it keeps its
#   size (26 in run 041), and no flavour swap lengthens an RVT delay cell.
#   In run 041 eleven flow inputs to the beat registers, behind the beat
#   clock gate, read -0.8 to +3.1 ps here and down to -4.1 ps at signoff.
#   Each such endpoint with at least ROUTE_ECO_PORT_HOLD_SETUP of setup
#   slack at SS gets the smallest port hold cell in front of its pin.
#
# The changed nets lose their wires and are routed again with every other
# wire held (the make rule). On run 037's layout the detailed router,
# routing them among the block's own wires, stopped on a pin without
# access point (DRT-1231) after 623 markers in its first iteration.

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/timing_summary.tcl
source [file dirname [info script]]/hold_margin.tcl
load_design $::env(RESULTS_DIR)/5_2_route_repair.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Extracted parasitics, from a session of their own
set spef $::env(RESULTS_DIR)/5_2_route_repair.spef
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
credit_port_hold
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
report_corner_timing "Before the route ECO"

# Every change is chosen on the extraction before any is made, since the
# changed nets' parasitics no longer hold once one is made.

# Clock pins over the slew limit's aim
set moves {}
set leaf_drivers [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set name [[$iterm getInst] getName]
      if { [regexp {^clkbuf_leaf_[0-9]+_(.+)$} $name -> root] } {
        dict lappend leaf_drivers $root $iterm
      }
    }
  }
}
# Leaf buffers' names hold no character that a pattern would read
proc arrival { iterm } {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [get_property $pin arrival_max_rise]
}
set clock_limit $::env(ROUTE_ECO_CLOCK_SLEW)
set tolerance $::env(ROUTE_ECO_LATENCY_TOLERANCE)
# One report a corner serves both kinds: the limit is set on the whole
# design at the clock's aim, the lower one, and each kind takes its pins
# from it. The report's command is written out with its corner, since
# with_output_to_variable does not see the caller's variables (a report
# that named the corner by a variable came back empty).
set_max_transition $clock_limit [current_design]
set slew_reports [dict create]
foreach corner {slow fast} {
  sta::with_output_to_variable report \
    [list report_check_types -max_slew -violators -corner $corner]
  dict set slew_reports $corner $report
}
set_max_transition 1000 [current_design]
set report [dict get $slew_reports slow]
if { [llength [regexp -all -inline -line {\(VIOLATED\)} $report]] == 0 } {
  error "the slew report at $clock_limit ps lists no pin"
}
foreach { line name slew } [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $report] {
  set pin [get_pins -quiet $name]
  if { $pin eq "" || [get_property $pin direction] ne "input" } {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if { $net eq "NULL" || [$net getSigType] ne "CLOCK" } {
    continue
  }
  set driver ""
  foreach other [$net getITerms] {
    if { [$other isOutputSignal] } {
      set driver $other
    }
  }
  if { $driver eq "" || ![regexp {^clkbuf_leaf_[0-9]+_(.+)$} [[$driver getInst] getName] -> root] } {
    puts "  $name: [format %.1f $slew] ps on [$net getName], which no leaf buffer drives; left"
    continue
  }
  lassign [$iterm getAvgXY] ok x y
  set own [arrival $driver]
  set best ""
  set best_distance 1e12
  foreach candidate [dict get $leaf_drivers $root] {
    if { $candidate eq $driver } {
      continue
    }
    if { abs([arrival $candidate] - $own) > $tolerance } {
      continue
    }
    lassign [$candidate getAvgXY] ok cx cy
    set distance [expr { abs($cx - $x) + abs($cy - $y) }]
    if { $distance < $best_distance } {
      set best $candidate
      set best_distance $distance
    }
  }
  lassign [$driver getAvgXY] ok dx dy
  set distance [expr { (abs($dx - $x) + abs($dy - $y)) / double($dbu) }]
  if { $best eq "" || $best_distance / double($dbu) >= $distance } {
    puts [format "  %s: %.1f ps, %.1f um from %s; no nearer leaf within %s ps" $name $slew \
      $distance [[$driver getInst] getName] $tolerance]
    continue
  }
  puts [format "  %s: %.1f ps, %.1f um from %s; moved to %s, %.1f um away, %+.1f ps at its output" \
    $name $slew $distance [[$driver getInst] getName] [[$best getInst] getName] \
    [expr { $best_distance / double($dbu) }] [expr { [arrival $best] - $own }]]
  lappend moves [list $iterm [$best getNet]]
}
puts "Clock pins over $clock_limit ps at SS moved to a nearer leaf: [llength $moves]"

# Loads over the slew aim, by net
set split_limit [expr { 320.0 * (100 - $::env(ROUTE_ECO_SLEW_MARGIN)) / 100.0 }]
set split_loads [dict create]
foreach corner {slow fast} {
  set report [dict get $slew_reports $corner]
  foreach { line name slew } [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $report] {
    if { $slew <= $split_limit } {
      continue
    }
    set pin [get_pins -quiet $name]
    if { $pin eq "" || [get_property $pin direction] ne "input" } {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if { $net eq "" } {
      continue
    }
    set db_net [sta::sta_to_db_net $net]
    if { [$db_net getSigType] in {CLOCK POWER GROUND} || [$db_net isSpecial] } {
      continue
    }
    if { ![dict exists $split_loads [get_full_name $net]] \
           || $name ni [dict get $split_loads [get_full_name $net]] } {
      dict lappend split_loads [get_full_name $net] $name
    }
  }
}
set splits {}
dict for { net_name loads } $split_loads {
  set net [get_nets $net_name]
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if { [llength $loads] < $::env(ROUTE_ECO_SPLIT_LOADS) } {
    puts "  $net_name: [llength $loads] loads over $split_limit ps, left to the flavour swaps"
    continue
  }
  if { [llength $drivers] != 1 } {
    puts "  $net_name: [llength $loads] loads over $split_limit ps, [llength $drivers] drivers; left"
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach load $loads {
    lassign [[sta::sta_to_db_pin [get_pins $load]] getAvgXY] ok x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
  lappend splits [list $net_name $loads [expr { $sum_x / [llength $loads] / $dbu }] \
    [expr { $sum_y / [llength $loads] / $dbu }]]
}

# Input port paths under the port hold margin at FF
# The credit lifts the port paths' hold by the margins' difference, so the
# register margin reads the port margin here.
set hold_ends {}
foreach path_end [find_timing_paths -from [all_inputs] -path_delay min -corner fast \
                    -slack_max $::env(REGISTER_HOLD_MARGIN) -group_path_count 100000 \
                    -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set credit [expr { $::env(REGISTER_HOLD_MARGIN) - $::env(PORT_HOLD_MARGIN) }]
  lappend hold_ends [list [get_full_name [[[$path_end path] start_path] pin]] \
    [get_full_name [[$path_end path] pin]] [expr { [$path_end slack] * 1e12 - $credit }]]
}
set hold_cell [lindex $::env(PORT_HOLD_CELLS) 0]
set hold_pins {}
foreach entry $hold_ends {
  lassign $entry port pin hold
  set setup [get_property [get_pins $pin] slack_max]
  if { $setup < $::env(ROUTE_ECO_PORT_HOLD_SETUP) } {
    puts [format "  %s to %s: hold %.2f ps at FF, setup %.1f ps at SS; left" $port $pin $hold $setup]
    continue
  }
  puts [format "  %s to %s: hold %.2f ps at FF, setup %.1f ps at SS; %s in front" $port $pin \
    $hold $setup $hold_cell]
  lappend hold_pins $pin
}
puts "Input port paths under $::env(PORT_HOLD_MARGIN) ps of hold at FF given a delay cell: [llength $hold_pins]"

# The changes
set changed_nets [dict create]
# The pins join the chosen leaf's net. A copy of the leaf buffer beside
# them would leave the leaf's own wires alone, but the rows around the
# west edge's feature bus registers are full: on run 039's database the
# nearest free site for one lay 20 um away.
foreach move $moves {
  lassign $move iterm net
  dict set changed_nets [[$iterm getNet] getName] 1
  dict set changed_nets [$net getName] 1
  $iterm disconnect
  $iterm connect $net
}
set new_cells {}
foreach split $splits {
  lassign $split net_name loads x y
  set pins [lmap load $loads { get_pins $load }]
  set buffer [insert_buffer -buffer_cell $::env(SPLIT_BUFFER) -net [get_nets $net_name] \
    -load_pins $pins -location [list $x $y] -buffer_name route_eco_split \
    -net_name route_eco_split]
  set inst [sta::sta_to_db_inst $buffer]
  lappend new_cells $inst
  dict set changed_nets $net_name 1
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND} } {
      dict set changed_nets [[$iterm getNet] getName] 1
    }
  }
  puts [format "  %s: %d loads over %.0f ps moved to %s at (%.1f, %.1f)" $net_name \
    [llength $loads] $split_limit [get_full_name $buffer] $x $y]
}
puts "Nets split for slew over $split_limit ps: [llength $splits]"

foreach pin $hold_pins {
  set net [get_nets -of_objects [get_pins $pin]]
  set net_name [get_full_name $net]
  lassign [[sta::sta_to_db_pin [get_pins $pin]] getAvgXY] ok x y
  set cell [insert_buffer -buffer_cell $hold_cell -net $net -load_pins [get_pins $pin] \
    -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
    -buffer_name route_eco_hold -net_name route_eco_hold]
  set inst [sta::sta_to_db_inst $cell]
  lappend new_cells $inst
  dict set changed_nets $net_name 1
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND} } {
      dict set changed_nets [[$iterm getNet] getName] 1
    }
  }
}

if { [dict size $changed_nets] == 0 } {
  puts "Route ECO: nothing to change"
  write_db $::env(RESULTS_DIR)/5_2_route_eco.odb
  exit 0
}

# New cells find room among locked neighbours
if { [llength $new_cells] > 0 } {
  set locked {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && $inst ni $new_cells } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  # The reach of global route's split, since a full SRAM channel has no
  # site within 20 um
  detailed_placement -max_displacement {60 60}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  foreach inst $new_cells {
    lassign [$inst getLocation] x y
    puts [format "  %s placed at (%.1f, %.1f)" [$inst getName] [expr { $x / double($dbu) }] \
      [expr { $y / double($dbu) }]]
  }
}

# The changed nets lose their wires, and the metal-only trial's route and
# splice steps (eco_wires.py hold, eco_trial_route.tcl,
# eco_trial_splice.tcl) route them again with every other wire held as it
# is, as the route repair does.
set objects $::env(ROUTE_ECO_DIR)/objects
file mkdir $objects
dict for { name unused } $changed_nets {
  set net [$block findNet $name]
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  puts "Changed net: $name, [llength [$net getITerms]] pins, [llength [$net getBTerms]] ports"
}
set list_file [open $objects/changed_nets.txt w]
puts $list_file [join [dict keys $changed_nets] "\n"]
close $list_file

# Supply pins as special connections
# The held route's DEF must hold VDD and VSS as special nets alone. In run
# 041 a flavour swap of global route's setup repair left place1508's
# supply pins as ordinary connections, which put both supplies among the
# nets to route.
set marked 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] ne "NULL" \
           && ![$iterm isSpecial] } {
      $iterm setSpecial
      incr marked
    }
  }
}
puts "Supply pins made special connections: $marked"

write_db $objects/patched.odb
write_def $objects/patched.def
