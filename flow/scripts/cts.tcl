# Clock trees: core_clk registers balanced on M5, SRAMs on an early branch, cfg_clk

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/clock_report.tcl
load_design $::env(RESULTS_DIR)/3_2_place.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM clock pins off the tree
# The tree builder would give the SRAMs a macro tree of their own and clock
# them well ahead of the registers. They go on a branch of our own instead,
# built once the register tree exists.
set core_net [[$block findBTerm core_clk] getNet]
set sram_pins {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set iterm [$inst findITerm clk]
  if { [$iterm getNet] ne $core_net } {
    error "[$inst getName] is not clocked by core_clk"
  }
  $iterm disconnect
  lappend sram_pins $iterm
}
puts "Disconnected [llength $sram_pins] SRAM clock pins"

# Register trees
# The platform's clock wire estimate (51 ohm/um) is that of the lower
# layers. The trunks are routed on M5 and above, so the tree is built and
# timed with M5's values.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]

# Branch balance
# The tree builder balances each clock gate's subtree against the others
# and against the ungated registers with delay buffers of its own, sized
# from its own delay estimate. That left whole branches 30 ps before or
# after the registers' mean, which is as far as a port register may stand
# from it. We take those buffers out and balance on timing instead: every
# branch is brought to within a tolerance of the latest branch by
# a chain of small buffers at its input. A branch is a clock gate's subtree
# and, for ungated registers, their leaf buffer. The tolerance must exceed
# half a buffer's delay, or a branch can swing about the target.
proc remove_buffer { inst } {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if { [$iterm getInst] ne $inst } {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
set removed 0
foreach inst [$block getInsts] {
  if { [string match delaybuf_*_core_clk [$inst getName]] } {
    remove_buffer $inst
    incr removed
  }
}
puts "Removed $removed delay buffers of the tree builder from core_clk"

# Clock gates beside their clock
# The tree builder puts a gate's subtree at the gate, and the gate's clock
# comes from a leaf among the registers around it. Where a gate stands
# apart from that leaf, the clock runs out to the gate and back: bank 6's
# address gate stood west of banks 5 and 6 and its leaf east of them, and
# half of its registers came 50 ps after every other branch. Such a gate
# moves, with the first buffer of its subtree, beside the leaf that drives
# it, which never lengthens the clock's path. The enable paths take the
# longer wire.
set moved 0
foreach gate [$block getInsts] {
  if { ![string match ICG* [[$gate getMaster] getName]] } {
    continue
  }
  set source ""
  foreach iterm [[[$gate findITerm CLK] getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      set source [$iterm getInst]
    }
  }
  if { $source eq "" } {
    continue
  }
  lassign [$gate getLocation] gate_x gate_y
  lassign [$source getLocation] source_x source_y
  if { abs($source_x - $gate_x) + abs($source_y - $gate_y) <= 10 * $dbu } {
    continue
  }
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    set root [$iterm getInst]
    if { [string match clkbuf_* [$root getName]] } {
      $root setLocation $source_x $source_y
    }
  }
  $gate setLocation $source_x $source_y
  incr moved
}
detailed_placement
puts "Clock gates moved beside the leaf that drives them: $moved"

proc net_driver { net } {
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
    return $pin
  }
  return ""
}
proc input_pin { inst } {
  return [lindex [get_pins -of_objects $inst -filter "direction == input"] 0]
}
proc gate_clock_pin { inst } {
  if { [string match ICG* [[$inst cell] name]] } {
    foreach pin [get_pins -of_objects $inst] {
      if { [get_property $pin lib_pin_name] eq "CLK" } {
        return $pin
      }
    }
  }
  return ""
}

# The branch of a register, the pins where its delay goes and the buffer
# for it. That is the clock gate above the register, or else the leaf
# buffer that drives it. Where the leaf net also feeds clock gates or other
# buffers, the delay goes on the registers' own pins, with a buffer strong
# enough for them. Trim buffers already in place are looked through.
proc register_branch { pin } {
  global register_names leaf_kinds
  set net [$pin net]
  set leaf ""
  while { [set driver [net_driver $net]] ne "" } {
    set inst [$driver instance]
    set gate [gate_clock_pin $inst]
    if { $gate ne "" } {
      return [list [get_full_name $gate] $gate $::env(CLOCK_TRIM_BUFFER)]
    }
    if { $leaf eq "" && ![string match clock_trim_* [get_full_name $inst]] } {
      set leaf $net
      set leaf_buffer $inst
    }
    set net [[input_pin $inst] net]
  }
  if { $leaf eq "" } {
    error "no leaf buffer drives [get_full_name $pin]"
  }
  set name [get_full_name $leaf]
  if { ![dict exists $leaf_kinds $name] } {
    dict set leaf_kinds $name registers
    foreach load [get_pins -of_objects $leaf -filter "direction == input"] {
      if { ![dict exists $register_names [get_full_name $load]] } {
        dict set leaf_kinds $name mixed
      }
    }
  }
  if { [dict get $leaf_kinds $name] eq "mixed" } {
    return [list "leaf $name" $pin $::env(CLOCK_TRIM_LEAF_BUFFER)]
  }
  return [list "leaf $name" [input_pin $leaf_buffer] $::env(CLOCK_TRIM_BUFFER)]
}

proc center_of { pins } {
  global dbu
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] px py
    set x [expr { $x + $px }]
    set y [expr { $y + $py }]
  }
  set count [expr { double([llength $pins]) * $dbu }]
  return [list [expr { $x / $count }] [expr { $y / $count }]]
}

# Each round measures every branch against the target and adds as many
# whole buffers as fit in its deficit, or removes trims from a branch that
# went past it. A buffer's delay depends on its load, so each branch
# learns its own step once it has one. A branch that would turn back a second time stays where it
# is. Removals go before the estimate that precedes any insertion, because
# insert_buffer stops (EST-0104) on nets that the database lost since the
# last estimate.
set time_unit [sta::unit_scale time]
set tolerance $::env(CLOCK_TRIM_TOLERANCE)
set default_step $::env(CLOCK_TRIM_STEP)
set registers [dict get [clock_sink_groups] "core_clk registers"]
set register_names [dict create]
set leaf_kinds [dict create]
foreach pin $registers {
  dict set register_names [get_full_name $pin] 1
}
# Ungated leaves whose registers all take their data straight from an
# input port are balanced early by PORT_INPUT_LEAD. These ports have a
# minimum delay of 0 from the registers' mean arrival, and the hold
# buffers that they needed crowded the rows beside the west feature pins
# until global routing overflowed there.
set sources {}
foreach port [all_inputs] {
  if { [get_full_name $port] ni {core_clk cfg_clk scan_en} } {
    lappend sources $port
  }
}
set input_registers [dict create]
foreach pin [get_fanout -flat -endpoints_only -from $sources] {
  if { ![$pin is_top_level_port] && [get_property $pin lib_pin_name] eq "D" } {
    dict set input_registers [get_full_name [$pin instance]] 1
  }
}
set input_lead $::env(PORT_INPUT_LEAD)

# Clock buffer sizes
# The tree builder uses its one buffer at every level. Each buffer is then
# brought down to the smallest size that keeps the slow-corner slew at its
# loads within CLOCK_BUFFER_SLEW. Roots go first, so that each buffer is
# judged with its final input slew, and a buffer only ever lightens the
# load of the one above it.
proc clock_depth { inst } {
  set depth 0
  while { [set driver [clock_driver $inst]] ne "" } {
    set inst $driver
    incr depth
  }
  return $depth
}
proc clock_driver { inst } {
  set driver [net_driver [[input_pin $inst] net]]
  if { $driver eq "" } {
    return ""
  }
  return [$driver instance]
}
proc load_slew { inst } {
  set output [get_pins -of_objects $inst -filter "direction == output"]
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
    set worst [expr { max($worst, [get_property $pin slew_max]) }]
  }
  return $worst
}
proc subtree_buffers { inst } {
  set found {}
  set output [get_pins -of_objects $inst -filter "direction == output"]
  foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
    set load [$pin instance]
    if { [string match clkbuf_* [get_full_name $load]] } {
      lappend found $load {*}[subtree_buffers $load]
    }
  }
  return $found
}
proc branch_means {} {
  global registers time_unit branch_loads
  set branches [dict create]
  set branch_loads [dict create]
  foreach pin $registers {
    lassign [register_branch $pin] branch load cell
    dict lappend branches $branch [expr { [clock_arrival $pin slow] / $time_unit }]
    dict set branch_loads $branch $load
  }
  set means [dict create]
  dict for { branch times } $branches {
    dict set means $branch [mean $times]
  }
  return $means
}
estimate_parasitics -placement
set full_size_latest [tcl::mathfunc::max {*}[dict values [branch_means]]]

set clock_buffers {}
foreach inst [get_cells clkbuf_*] {
  lappend clock_buffers [list $inst [clock_depth $inst]]
}
set originals [dict create]
foreach entry [lsort -integer -index 1 $clock_buffers] {
  set inst [lindex $entry 0]
  set original [get_property $inst ref_name]
  dict set originals [get_full_name $inst] $original
  regexp {^BUFx[0-9a-z]+_(.*)$} $original -> flavour
  foreach size $::env(CLOCK_BUFFER_SIZES) {
    replace_cell $inst ${size}_$flavour
    if { [load_slew $inst] <= $::env(CLOCK_BUFFER_SLEW) } {
      break
    }
  }
  if { [load_slew $inst] > $::env(CLOCK_BUFFER_SLEW) } {
    replace_cell $inst $original
  }
}

# A branch that the smaller buffers made later than the latest branch of
# the full-size tree would set the balance target, and every other branch
# would take a trim chain to reach it. Such a branch gets its buffers, and
# the path from the root to it, back at full size.
for { set pass 1 } { $pass <= 4 } { incr pass } {
  detailed_placement
  estimate_parasitics -placement
  set late {}
  dict for { branch time } [branch_means] {
    if { $time > $full_size_latest } {
      lappend late $branch
    }
  }
  if { [llength $late] == 0 } {
    break
  }
  set restored 0
  foreach branch $late {
    set head [[dict get $branch_loads $branch] instance]
    set path [subtree_buffers $head]
    for { set inst $head } { $inst ne "" } { set inst [clock_driver $inst] } {
      lappend path $inst
    }
    foreach inst $path {
      set name [get_full_name $inst]
      if { [dict exists $originals $name] && [get_property $inst ref_name] ne [dict get $originals $name] } {
        replace_cell $inst [dict get $originals $name]
        incr restored
      }
    }
  }
  puts [format "Sizing pass %d: %d branches after the full-size tree's latest (%.1f ps), %d buffers restored" \
    $pass [llength $late] $full_size_latest $restored]
}
set sizes [dict create]
foreach inst [get_cells clkbuf_*] {
  dict incr sizes [get_property $inst ref_name]
}
puts "Clock buffers by size: $sizes"

set trims [dict create]
set moves [dict create]
set states [dict create]
set steps [dict create]
set serial 0
detailed_placement
for { set round 1 } { $round <= 8 } { incr round } {
  estimate_parasitics -placement
  set branches [dict create]
  set load_pins [dict create]
  set trim_cells [dict create]
  set goals [dict create]
  set arrivals {}
  foreach pin $registers {
    set arrival [expr { [clock_arrival $pin slow] / $time_unit }]
    lappend arrivals $arrival
    lassign [register_branch $pin] branch load cell
    dict lappend branches $branch $arrival
    dict lappend load_pins $branch $load
    dict set trim_cells $branch $cell
    set early [expr { [string match "leaf *" $branch] \
      && [dict exists $input_registers [get_full_name [$pin instance]]] }]
    if { ![dict exists $goals $branch] || !$early } {
      dict set goals $branch [expr { $early ? -$input_lead : 0.0 }]
    }
  }
  if { $round == 1 } {
    set latest 0.0
    dict for { branch times } $branches {
      set latest [expr { max($latest, [mean $times]) }]
    }
    set target [expr { $latest - $tolerance }]
  }

  # Each branch learns the delay of its own trim buffer from the last round.
  dict for { branch times } $branches {
    set count [expr { [dict exists $trims $branch] ? [llength [dict get $trims $branch]] : 0 }]
    if { [dict exists $states $branch] } {
      lassign [dict get $states $branch] old_count old_mean
      if { $count != $old_count } {
        set measured [expr { ([mean $times] - $old_mean) / ($count - $old_count) }]
        if { $measured > 3.0 } {
          dict set steps $branch $measured
        }
      }
    }
    dict set states $branch [list $count [mean $times]]
  }

  set additions {}
  set changes 0
  dict for { branch times } $branches {
    set error [expr { [mean $times] - $target - [dict get $goals $branch] }]
    set step [expr { [dict exists $steps $branch] ? [dict get $steps $branch] : $default_step }]
    set history [expr { [dict exists $moves $branch] ? [dict get $moves $branch] : {} }]
    set last [expr { [llength $history] ? [lindex $history end] : 0 }]
    set turns [expr { max(0, [llength $history] - 1) }]
    if { $error < -$tolerance && !($last < 0 && $turns >= 1) } {
      lappend additions $branch [expr { max(1, int(-$error / $step)) }]
      if { $last <= 0 } {
        dict lappend moves $branch 1
      }
    } elseif { $error > $tolerance && [dict exists $trims $branch] \
               && [llength [dict get $trims $branch]] > 0 && !($last > 0 && $turns >= 1) } {
      if { $last >= 0 } {
        dict lappend moves $branch -1
      }
      set chain [dict get $trims $branch]
      for { set count [expr { max(1, int($error / $step)) }] } { $count > 0 && [llength $chain] > 0 } { incr count -1 } {
        remove_buffer [$block findInst [lindex $chain end]]
        set chain [lrange $chain 0 end-1]
        incr changes
      }
      dict set trims $branch $chain
    }
  }
  estimate_parasitics -placement
  foreach { branch count } $additions {
    set pins [lsort -unique [dict get $load_pins $branch]]
    set location [center_of $pins]
    for {} { $count > 0 } { incr count -1 } {
      set buffer [insert_buffer -buffer_cell [dict get $trim_cells $branch] -load_pins $pins \
        -location $location -buffer_name clock_trim_$serial -net_name clock_trim_net_$serial]
      dict lappend trims $branch [get_full_name $buffer]
      incr serial
      incr changes
    }
  }
  puts [format "Balance round %d: mean %.1f ps, %.1f to %.1f, target %.1f, %d buffers changed" \
    $round [mean $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    $target $changes]
  if { $changes == 0 } {
    break
  }
  detailed_placement
}
if { $changes > 0 } {
  error "clock branches not balanced after 8 rounds"
}
set count 0
dict for { branch chain } $trims {
  incr count [llength $chain]
}
puts "Branch balance: $count delay buffers on [dict size $trims] branches"
report_clock_groups slow

# SRAM branch
# One buffer per SRAM pair sits between the pair's clock pins, which face
# the channel. A trunk buffer in the channel nearest the clock port drives
# the four of them, and a chain of delay buffers ahead of it sets the lead
# on the registers' mean arrival.
proc center { box } {
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}
# An instance takes its output net's name with a suffix: a net and an
# instance of one name make the written netlist invalid Verilog.
proc add_buffer { name master_name location input output } {
  global db block
  set inst [odb::dbInst_create $block [$db findMaster $master_name] ${name}_buffer]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}
proc add_clock_net { name } {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

set pin_locations {}
foreach iterm $sram_pins {
  lassign [center [$iterm getBBox]] x y
  lappend pin_locations [list $iterm $x $y]
}
set pin_locations [lsort -integer -index 1 $pin_locations]
if { [llength $pin_locations] != 8 } {
  error "expected 8 SRAM clock pins, found [llength $pin_locations]"
}

set port_pin [lindex [[$block findBTerm core_clk] getBPins] 0]
set port_x [lindex [center [$port_pin getBBox]] 0]
set trunk_net [add_clock_net sram_clock_trunk]
set trunk_location {}
set sram_leaves {}
for { set pair 0 } { $pair < 4 } { incr pair } {
  lassign [lindex $pin_locations [expr { 2 * $pair }]] west_pin west_x west_y
  lassign [lindex $pin_locations [expr { 2 * $pair + 1 }]] east_pin east_x east_y
  set location [list [expr { ($west_x + $east_x) / 2 }] [expr { ($west_y + $east_y) / 2 }]]
  set pair_net [add_clock_net sram_clock_pair$pair]
  lappend sram_leaves [add_buffer sram_clock_pair$pair $::env(SRAM_LEAF_BUFFER) $location \
    $trunk_net $pair_net]
  $west_pin connect $pair_net
  $east_pin connect $pair_net
  set distance [expr { abs([lindex $location 0] - $port_x) }]
  if { $trunk_location eq "" || $distance < $trunk_distance } {
    set trunk_distance $distance
    set trunk_location $location
  }
}
set trunk [add_buffer sram_clock_trunk $::env(SRAM_TRUNK_BUFFER) $trunk_location $core_net $trunk_net]

set registers [dict get [clock_sink_groups] "core_clk registers"]
set srams {}
foreach pin [get_pins -of_objects [get_cells -filter "is_memory" *]] {
  if { [get_property $pin lib_pin_name] eq "clk" } {
    lappend srams $pin
  }
}
proc sram_lead {} {
  global registers srams
  set register_mean [mean [lmap pin $registers { clock_arrival $pin slow }]]
  set sram_mean [mean [lmap pin $srams { clock_arrival $pin slow }]]
  return [expr { ($register_mean - $sram_mean) / [sta::unit_scale time] }]
}

# Delay buffers go in one at a time, each at the head of the chain, until
# the lead reaches the target. The last one stays only if it brings the
# lead nearer the target.
set target $::env(SRAM_CLOCK_LEAD)
set stages 0
detailed_placement
estimate_parasitics -placement
set lead [sram_lead]
puts [format "SRAM lead with no delay stage: %.1f ps" $lead]
set chain_input [$trunk findITerm A]
while { $lead > $target } {
  if { $stages == 12 } {
    error "the SRAM branch needs more than 12 delay stages"
  }
  set stage_net [add_clock_net sram_clock_delay$stages]
  $chain_input disconnect
  $chain_input connect $stage_net
  set stage [add_buffer sram_clock_delay$stages $::env(SRAM_DELAY_BUFFER) $trunk_location \
    $core_net $stage_net]
  set chain_input [$stage findITerm A]
  incr stages
  detailed_placement
  estimate_parasitics -placement
  set previous $lead
  set lead [sram_lead]
  puts [format "SRAM lead with %d delay stages: %.1f ps" $stages $lead]
  if { $lead <= $target && $target - $lead > $previous - $target } {
    remove_buffer $stage
    incr stages -1
    estimate_parasitics -placement
    set lead [sram_lead]
    break
  }
}
puts [format "SRAM branch: %d delay stages, lead %.1f ps" $stages $lead]

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_groups slow
report_clock_groups fast

write_db $::env(RESULTS_DIR)/4_1_cts.odb
