# Hold delays of the input ports, beside the registers they feed

# The ports' minimum delay is 0 from the registers' mean arrival, so about
# 1,100 port paths miss hold. repair_timing puts its delay cell at the
# driver, which for a port is beside the pin, and then that weak cell
# drives the wire across the block (205 ps at the slow corner on the worst
# path of run 008). Here each failing endpoint gets a chain of delay cells
# in front of its own pin, placed at the register, with the smallest cell
# that covers what is missing. The port buffer keeps driving the wire.
proc port_hold_endpoints {} {
  set sources {}
  foreach port [all_inputs] {
    if { [get_full_name $port] ni {core_clk cfg_clk scan_en} } {
      lappend sources $port
    }
  }
  set ends {}
  foreach pin [get_fanout -flat -endpoints_only -from $sources] {
    if { ![$pin is_top_level_port] } {
      lappend ends $pin
    }
  }
  return $ends
}

# Cells that give at least the needed delay, least first
proc hold_chain { need cells gains } {
  set largest [lindex $cells end]
  set chain {}
  while { $need > [dict get $gains $largest] } {
    lappend chain $largest
    set need [expr { $need - [dict get $gains $largest] }]
  }
  foreach cell $cells {
    if { [dict get $gains $cell] >= $need } {
      return [concat [list $cell] $chain]
    }
  }
}

# Sizes for a chain of a fixed length that give at least the needed delay,
# each position grown one size at a time from the smallest cell
proc sized_chain { need length cells gains } {
  set sizes [lrepeat $length 0]
  set total [expr { $length * [dict get $gains [lindex $cells 0]] }]
  while { $total < $need } {
    set smallest -1
    for { set position 0 } { $position < $length } { incr position } {
      set size [lindex $sizes $position]
      if { $size < [llength $cells] - 1 && ($smallest < 0 || $size < [lindex $sizes $smallest]) } {
        set smallest $position
      }
    }
    if { $smallest < 0 } {
      break
    }
    set size [lindex $sizes $smallest]
    set total [expr { $total - [dict get $gains [lindex $cells $size]] \
      + [dict get $gains [lindex $cells [expr { $size + 1 }]]] }]
    lset sizes $smallest [expr { $size + 1 }]
  }
  return [lmap size $sizes { lindex $cells $size }]
}

# The delay cells in front of an endpoint, from the port's side to the
# register's. A cell that setup repair has resized to a buffer ends it.
proc existing_chain { pin } {
  set chain {}
  set net [get_nets -quiet -of_objects $pin]
  while { $net ne "" } {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if { [llength $driver] != 1 || [$driver is_top_level_port] } {
      break
    }
    set inst [$driver instance]
    if { ![string match port_hold_* [get_full_name $inst]] \
           || [get_property $inst ref_name] ni $::env(PORT_HOLD_CELLS) } {
      break
    }
    set chain [linsert $chain 0 [get_full_name $inst]]
    set net [get_nets -quiet -of_objects [get_pins -of_objects $inst -filter "direction == input"]]
  }
  return $chain
}

# margin: hold slack to reach (ps); setup_margin: setup slack to keep (ps);
# parasitics: the command that estimates the wires at the start of a round;
# resize_only: 0 to add cells to the chains that lack hold, 1 to keep every
# chain's cells and size them afresh from the hold that the path would
# have without them, so that a chain shrinks once the clock or the wires
# have moved. The two never mix in one session: after insert_buffer a
# resize or removal, and after a global-route estimate an insert_buffer,
# left the estimate inconsistent (EST-0104). So after the tree chains only
# grow, and at global route they only change size, shrinking in the first
# round while later rounds give back what it took too far.
# edge_ports: input ports whose registers hang on the long clock branches
# at the block's edges; edge_drift: what their endpoints aim above the
# margin. After the tree a bare endpoint of theirs within the drift gets
# the smallest cell, so that global route has a chain to size; at global
# route their chains are sized to the margin and the drift.
proc repair_port_hold { margin setup_margin parasitics { resize_only 0 } { edge_ports {} } { edge_drift 0 } } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells $::env(PORT_HOLD_CELLS)

  # Starting figures of each cell's hold gain and setup cost, as run 022
  # measured them beside the registers; each round measures them again.
  # Guesses of a third of these had made the first round put in chains of
  # up to three times the delay that was missing.
  set gains [dict create]
  set costs [dict create]
  foreach cell $cells gain {12.6 23.2 33.5 47.9} cost {35.6 51.4 72.7 99.1} {
    dict set gains $cell $gain
    dict set costs $cell $cost
  }

  set ends [port_hold_endpoints]
  set edge_ends [dict create]
  if { [llength $edge_ports] > 0 } {
    set ports [get_ports -quiet $edge_ports]
    if { [llength $ports] == 0 } {
      error "no input port matches $edge_ports"
    }
    foreach pin [get_fanout -flat -endpoints_only -from $ports] {
      if { ![$pin is_top_level_port] } {
        dict set edge_ends [get_full_name $pin] 1
      }
    }
    puts "Port hold: [dict size $edge_ends] endpoints of [llength $ports] edge ports aim $edge_drift ps higher"
  }
  set chains [dict create]
  foreach pin $ends {
    set chain [existing_chain $pin]
    if { [llength $chain] > 0 } {
      dict set chains [get_full_name $pin] [list $pin $chain 0 0 0]
    }
  }
  puts "Port hold: [dict size $chains] endpoints start with a chain"

  set serial 0
  while { [$block findInst port_hold_$serial] ne "NULL" } {
    incr serial
  }
  set inserted 0
  set resized 0
  for { set round 1 } { $round <= 8 } { incr round } {
    {*}$parasitics

    # Measure what the last round's new chains gave
    set measured [dict create]
    dict for { name entry } $chains {
      lassign $entry pin chain hold_before setup_before fresh
      if { !$fresh || [llength $chain] != 1 } {
        continue
      }
      set cell [[[$block findInst [lindex $chain 0]] getMaster] getName]
      dict lappend measured $cell [list \
        [expr { [get_property $pin slack_min] - $hold_before }] \
        [expr { $setup_before - [get_property $pin slack_max] }]]
    }
    dict for { cell samples } $measured {
      set hold 0.0
      set setup 0.0
      foreach sample $samples {
        set hold [expr { $hold + [lindex $sample 0] }]
        set setup [expr { $setup + [lindex $sample 1] }]
      }
      dict set gains $cell [expr { max(1.0, $hold / [llength $samples]) }]
      dict set costs $cell [expr { max(1.0, $setup / [llength $samples]) }]
    }

    # On the global-route estimate every endpoint is timed before any
    # change, since a timing query between resizes left it inconsistent
    # (EST-0104). On the placement estimate the endpoints are timed as
    # they come, as in release 1.3.
    set states {}
    foreach pin $ends {
      if { $resize_only } {
        lappend states [list $pin [get_property $pin slack_min] [get_property $pin slack_max]]
      } else {
        lappend states [list $pin]
      }
    }
    set changes 0
    foreach state $states {
      lassign $state pin hold setup
      if { !$resize_only } {
        set hold [get_property $pin slack_min]
        set setup [get_property $pin slack_max]
      }
      set name [get_full_name $pin]
      set chain {}
      if { [dict exists $chains $name] } {
        set chain [lindex [dict get $chains $name] 1]
        dict set chains $name [lreplace [dict get $chains $name] 4 4 0]
      }
      set drift [expr { [dict exists $edge_ends $name] ? $edge_drift : 0 }]
      set target [expr { $resize_only ? $margin + $drift : $margin }]
      if { [llength $chain] == 0 && $hold >= $margin + $drift } {
        continue
      }

      # What the present chain gives, and the chain that the bare path
      # needs
      set present 0.0
      set present_cost 0.0
      set masters {}
      foreach inst_name $chain {
        set cell [[[$block findInst $inst_name] getMaster] getName]
        lappend masters $cell
        set present [expr { $present + [dict get $gains $cell] }]
        set present_cost [expr { $present_cost + [dict get $costs $cell] }]
      }
      set need [expr { $target - $hold + $present }]
      if { $resize_only } {
        set wanted [sized_chain $need [llength $chain] $cells $gains]
      } elseif { $hold < $margin } {
        set wanted [concat $masters [hold_chain [expr { $margin - $hold }] $cells $gains]]
      } elseif { [llength $chain] == 0 } {
        set wanted [list [lindex $cells 0]]
      } else {
        continue
      }
      if { $wanted eq $masters } {
        continue
      }
      set cost 0.0
      foreach cell $wanted {
        set cost [expr { $cost + [dict get $costs $cell] }]
      }
      # After the first round of resizing a chain only gives back what that
      # round took too far, which setup had already paid for.
      set giving_back [expr { $resize_only && $round > 1 }]
      if { $giving_back && $cost < $present_cost } {
        continue
      }
      if { !$giving_back && $cost > $present_cost && $setup - ($cost - $present_cost) < $setup_margin } {
        continue
      }
      # A chain that holds the margin stays unless a shorter one saves at
      # least a smallest cell's cost.
      if { $cost <= $present_cost && $hold >= $target \
             && $present_cost - $cost < [dict get $costs [lindex $cells 0]] } {
        continue
      }

      set location [[sta::sta_to_db_inst [$pin instance]] getLocation]
      set location [list [expr { [lindex $location 0] / double($dbu) }] \
        [expr { [lindex $location 1] / double($dbu) }]]
      set fresh [expr { [llength $chain] == 0 && [llength $wanted] == 1 }]
      foreach inst_name $chain cell [lrange $wanted 0 [expr { [llength $chain] - 1 }]] {
        if { [[[$block findInst $inst_name] getMaster] getName] ne $cell } {
          replace_cell [get_cells $inst_name] $cell
          incr resized
          incr changes
        }
      }
      foreach cell [lrange $wanted [llength $chain] end] {
        set buffer [insert_buffer -buffer_cell $cell -load_pins $pin -location $location \
          -buffer_name port_hold_$serial -net_name port_hold_net_$serial]
        lappend chain [get_full_name $buffer]
        incr serial
        incr inserted
        incr changes
      }
      dict set chains $name [list $pin $chain $hold $setup $fresh]
    }
    puts [format "Port hold round %d: %d changes, delay by cell %s" $round $changes \
      [join [lmap cell $cells { format "%s %.1f/%.1f" $cell [dict get $gains $cell] \
        [dict get $costs $cell] }] ", "]]
    if { $changes == 0 } {
      break
    }
  }
  set cells_now 0
  dict for { name entry } $chains {
    incr cells_now [llength [lindex $entry 1]]
  }
  puts "Port hold: $inserted delay cells inserted, $resized resized, $cells_now on [dict size $chains] endpoints"
}
