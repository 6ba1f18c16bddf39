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

# margin: hold slack to reach (ps); setup_margin: setup slack to keep (ps);
# parasitics: the command that estimates the wires
proc repair_port_hold { margin setup_margin parasitics } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells $::env(PORT_HOLD_CELLS)

  # Starting guesses of each cell's delay beside a register at the fast
  # corner and its cost at the slow one; each round measures them again.
  set gains [dict create]
  set costs [dict create]
  set step 1
  foreach cell $cells {
    dict set gains $cell [expr { 8.0 * $step }]
    dict set costs $cell [expr { 25.0 * $step }]
    incr step
  }

  set ends [port_hold_endpoints]
  set chains [dict create]
  set serial 0
  set inserted 0
  for { set round 1 } { $round <= 6 } { incr round } {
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

    set changes 0
    foreach pin $ends {
      set name [get_full_name $pin]
      set hold [get_property $pin slack_min]
      set setup [get_property $pin slack_max]
      set chain {}
      if { [dict exists $chains $name] } {
        set chain [lindex [dict get $chains $name] 1]
        dict set chains $name [lreplace [dict get $chains $name] 4 4 0]
      }
      if { $hold >= $margin } {
        continue
      }

      # The whole chain that gives what is missing on top of what the
      # present one gives, grown from the present one
      set present 0.0
      set present_cost 0.0
      set masters {}
      foreach inst_name $chain {
        set cell [[[$block findInst $inst_name] getMaster] getName]
        lappend masters $cell
        set present [expr { $present + [dict get $gains $cell] }]
        set present_cost [expr { $present_cost + [dict get $costs $cell] }]
      }
      set wanted [hold_chain [expr { $margin - $hold + $present }] $cells $gains]
      set cost 0.0
      foreach cell $wanted {
        set cost [expr { $cost + [dict get $costs $cell] }]
      }
      if { $setup - ($cost - $present_cost) < $setup_margin } {
        continue
      }

      set location [[sta::sta_to_db_inst [$pin instance]] getLocation]
      set location [list [expr { [lindex $location 0] / double($dbu) }] \
        [expr { [lindex $location 1] / double($dbu) }]]
      set fresh [expr { [llength $chain] == 0 && [llength $wanted] == 1 }]
      set index 0
      foreach cell $wanted {
        if { $index < [llength $chain] } {
          set inst [$block findInst [lindex $chain $index]]
          if { [[$inst getMaster] getName] ne $cell } {
            replace_cell $inst $cell
            incr changes
          }
        } else {
          set buffer [insert_buffer -buffer_cell $cell -load_pins $pin -location $location \
            -buffer_name port_hold_$serial -net_name port_hold_net_$serial]
          lappend chain [get_full_name $buffer]
          incr serial
          incr inserted
          incr changes
        }
        incr index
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
  puts "Port hold: $inserted delay cells on [dict size $chains] endpoints"
}
