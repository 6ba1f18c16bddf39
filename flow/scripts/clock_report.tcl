# Clock arrival, spread, SRAM lead and slew for each group of clock sinks

# Sink groups
# Registers are every flop clock pin of a clock (clock gates excluded).
# Port registers are those that an input port reaches or that reach an
# output port, with the clock ports and scan_en left out. SRAMs are the
# clock pins of the macros.
proc clock_sink_groups {} {
  set sources {}
  foreach port [get_ports -quiet *] {
    if { [get_property $port direction] != "input" } {
      continue
    }
    set name [get_full_name $port]
    if { $name in {core_clk cfg_clk scan_en} } {
      continue
    }
    lappend sources $port
  }
  set port_flops [dict create]
  set ends [concat [get_fanout -flat -endpoints_only -from $sources] \
    [get_fanin -flat -startpoints_only -to [all_outputs]]]
  foreach pin $ends {
    if { ![$pin is_top_level_port] } {
      dict set port_flops [get_full_name [$pin instance]] 1
    }
  }

  set macros {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if { [$master isBlock] } {
        lappend macros [$master getName]
      }
    }
  }

  set groups [dict create]
  foreach pin [all_registers -clock_pins] {
    set inst [$pin instance]
    set cell [[$inst cell] name]
    if { [string match ICG* $cell] } {
      continue
    }
    set clocks [get_property $pin clocks]
    if { [llength $clocks] == 0 } {
      dict lappend groups unclocked $pin
      continue
    }
    if { [llength $clocks] > 1 } {
      error "[get_full_name $pin] is reached by [llength $clocks] clocks"
    }
    set clock [get_name [lindex $clocks 0]]
    if { $cell in $macros } {
      dict lappend groups "$clock SRAMs" $pin
      continue
    }
    dict lappend groups "$clock registers" $pin
    if { [dict exists $port_flops [get_full_name $inst]] } {
      dict lappend groups "$clock port registers" $pin
    }
  }
  return $groups
}

# Midway between the early and the late arrival of the rising edge at a
# clock pin, for one corner
proc clock_arrival { pin corner } {
  sta::find_timing
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while { [$paths has_next] } {
      set path [$paths next]
      if { [regexp {^\S+ (\S+) \S+ \S+ \^ \(clock (prop|ideal)\)} [$path tag] -> scene] \
           && $scene eq $corner } {
        lappend found [$path arrival]
      }
    }
    $paths finish
  }
  if { [llength $found] == 0 } {
    error "no rising clock arrival at [get_full_name $pin] in corner $corner"
  }
  return [expr { ([tcl::mathfunc::min {*}$found] + [tcl::mathfunc::max {*}$found]) / 2 }]
}

proc mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

# Figures in ps, one row for each group; returns the figures as a dict
proc report_clock_groups { corner } {
  set groups [clock_sink_groups]
  set figures [dict create]
  set time_unit [sta::unit_scale time]
  puts [format "Clock sinks, corner %s (ps)" $corner]
  puts [format "  %-26s %6s %8s %8s %8s %8s %8s" group pins min mean max spread slew]
  if { [dict exists $groups unclocked] } {
    puts "  [llength [dict get $groups unclocked]] clock pins reached by no clock"
    dict unset groups unclocked
  }
  foreach group [lsort [dict keys $groups]] {
    set arrivals {}
    set slews {}
    foreach pin [dict get $groups $group] {
      lappend arrivals [expr { [clock_arrival $pin $corner] / $time_unit }]
      lappend slews [get_property $pin slew_max]
    }
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    dict set figures $group [list count [llength $arrivals] min $low mean [mean $arrivals] \
      max $high slew [tcl::mathfunc::max {*}$slews]]
    puts [format "  %-26s %6d %8.1f %8.1f %8.1f %8.1f %8.1f" $group [llength $arrivals] \
      $low [mean $arrivals] $high [expr { $high - $low }] [tcl::mathfunc::max {*}$slews]]
  }

  # Port registers and SRAMs against the registers' mean
  foreach clock {core_clk cfg_clk} {
    if { ![dict exists $figures "$clock registers"] } {
      continue
    }
    set register_mean [dict get $figures "$clock registers" mean]
    if { [dict exists $figures "$clock port registers"] } {
      set ports [dict get $figures "$clock port registers"]
      puts [format "  %s port registers from the registers' mean: %+.1f to %+.1f" $clock \
        [expr { [dict get $ports min] - $register_mean }] \
        [expr { [dict get $ports max] - $register_mean }]]
    }
    if { [dict exists $figures "$clock SRAMs"] } {
      set srams [dict get $figures "$clock SRAMs"]
      puts [format "  %s SRAM lead on the registers' mean: %.1f (%.1f to %.1f)" $clock \
        [expr { $register_mean - [dict get $srams mean] }] \
        [expr { $register_mean - [dict get $srams max] }] \
        [expr { $register_mean - [dict get $srams min] }]]
    }
  }
  return $figures
}

# Run alone on a database, one corner at a time as signoff times it: slew
# is judged at the typical corner, which the flow's stages don't load.
if { [info exists ::env(CLOCK_REPORT_DB)] } {
  set corner $::env(CLOCK_REPORT_CORNER)
  set variable [dict get {slow SLOW_LIBERTY typical TYPICAL_LIBERTY fast FAST_LIBERTY} $corner]
  set_thread_count 8
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  suppress_message STA 1111
  define_corners $corner
  foreach file $::env($variable) {
    read_liberty -corner $corner $file
  }
  read_db $::env(CLOCK_REPORT_DB)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3

  # Routed databases are timed on the SPEF that the stage wrote beside
  # them, placed ones on the estimate the tree was built with (clock wires
  # on M5). Parasitics from extract_parasitics reach the timer only through
  # a SPEF: taken directly they left the wires unannotated, and run 008's
  # report read 100 ps less insertion delay than the extraction gives.
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getWire] ne "NULL" } {
      set routed 1
      break
    }
  }
  if { $routed } {
    read_spef [file rootname $::env(CLOCK_REPORT_DB)].spef
  } else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  report_clock_groups $corner
}
