# Reads the hand-off views back and holds them to the routed block's ports

source [file dirname [info script]]/judge.tcl

# Ports of the routed block
read_db $::env(VIEW_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set design $::env(DESIGN_NAME)
set views $::env(VIEW_DIR)
set ports [dict create]
foreach bterm [$block getBTerms] {
  dict set ports [$bterm getName] $bterm
}
puts "[dict size $ports] ports on the routed block"

proc box_list { boxes } {
  set found {}
  foreach box $boxes {
    lappend found [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $found]
}

# Abstract: outline, pins as placed in the layout, signals on M4 to M7 at
# the north, west and east edges, M1 to M7 blocked over the whole block
if { [catch { read_lef -library $views/$design.lef } message] } {
  judge 0 "abstract reads" $message
}
set master [[ord::get_db] findMaster $design]
if { $master eq "NULL" } {
  judge 0 "abstract" "no macro $design in $views/$design.lef"
} else {
  judge [expr { [$master getWidth] == [$die dx] && [$master getHeight] == [$die dy] }] \
    "abstract outline" "[$master getWidth] x [$master getHeight] against [$die dx] x [$die dy]"

  set wrong {}
  set off_edge {}
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if { ![dict exists $ports $name] } {
      lappend wrong "$name is no port"
      continue
    }
    set bterm [dict get $ports $name]
    if { [$mterm getIoType] ne [$bterm getIoType] || [$mterm getSigType] ne [$bterm getSigType] } {
      lappend wrong "$name is [$mterm getIoType] [$mterm getSigType]"
    }
    set abstract_boxes {}
    foreach mpin [$mterm getMPins] {
      lappend abstract_boxes {*}[$mpin getGeometry]
    }
    set layout_boxes {}
    foreach bpin [$bterm getBPins] {
      lappend layout_boxes {*}[$bpin getBoxes]
    }
    if { [box_list $abstract_boxes] ne [box_list $layout_boxes] } {
      lappend wrong "$name differs from the layout's pin"
    }
    if { [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    incr signal_pins
    foreach box [box_list $abstract_boxes] {
      lassign $box layer x0 y0 x1 y1
      set on_edge [expr { $y1 == [$die yMax] || $x0 == [$die xMin] || $x1 == [$die xMax] }]
      if { $layer ni {M4 M5 M6 M7} || !$on_edge } {
        lappend off_edge "$name on $layer at ($x0 $y0)"
      }
    }
  }
  foreach name [dict keys $ports] {
    if { [$master findMTerm $name] eq "NULL" } {
      lappend wrong "$name is missing"
    }
  }
  judge [expr { [llength $wrong] == 0 }] "abstract pins" \
    "[llength [$master getMTerms]] pins, [llength $wrong] wrong [lrange $wrong 0 4]"
  judge [expr { [llength $off_edge] == 0 }] "abstract signal pins on M4 to M7 at an edge" \
    "$signal_pins pins, [llength $off_edge] elsewhere [lrange $off_edge 0 4]"

  set open_layers {}
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    set covered 0
    foreach box [$master getObstructions] {
      if { [[$box getTechLayer] getName] eq $layer && [$box xMin] <= [$die xMin] \
           && [$box yMin] <= [$die yMin] && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax] } {
        set covered 1
      }
    }
    if { !$covered } {
      lappend open_layers $layer
    }
  }
  judge [expr { [llength $open_layers] == 0 }] "abstract blockage over the block" \
    "layers not blocked whole: [expr { [llength $open_layers] ? $open_layers : {none} }]"
}

# Clock-to-output of each output pin: the first entry of its rising-edge
# tables, the later of rise and fall
proc clock_to_output { file } {
  set found [dict create]
  set channel [open $file]
  set pin ""
  set edge 0
  set table 0
  while { [gets $channel line] >= 0 } {
    if { [regexp {^\s*pin\("([^"]+)"\)} $line -> pin] } {
      set edge 0
    } elseif { [regexp {timing_type : (\S+);} $line -> type] } {
      set edge [expr { $type eq "rising_edge" }]
    } elseif { [regexp {^\s*cell_(rise|fall)\(} $line] } {
      set table $edge
    } elseif { $table && [regexp {values\("\s*([-0-9.]+)} $line -> value] } {
      set table 0
      if { ![dict exists $found $pin] || $value > [dict get $found $pin] } {
        dict set found $pin $value
      }
    }
  }
  close $channel
  return $found
}

# Timing models: parse, pins and directions as the layout's ports, and
# exactly the two clock ports marked as clocks
set clock_ports {core_clk cfg_clk}
set delays [dict create]
foreach tag {ss ff} {
  set file $views/${design}_$tag.lib
  if { [catch { read_liberty $file } message] } {
    judge 0 "$tag model reads" $message
    continue
  }
  set cell [get_lib_cells -quiet ${design}_$tag/$design]
  if { [llength $cell] == 0 } {
    judge 0 "$tag model" "no cell $design in library ${design}_$tag"
    continue
  }
  set wrong {}
  set bits 0
  foreach pin [get_lib_pins -of_objects $cell] {
    if { [$pin is_bus] } {
      continue
    }
    incr bits
    set name [get_name $pin]
    if { ![dict exists $ports $name] } {
      lappend wrong "$name is no port"
      continue
    }
    set bterm [dict get $ports $name]
    set direction [string toupper [get_property $pin direction]]
    if { [$bterm getSigType] ni {POWER GROUND} && $direction ne [$bterm getIoType] } {
      lappend wrong "$name is $direction"
    }
    if { [get_property $pin is_clock] != ($name in $clock_ports) } {
      lappend wrong "$name is [expr { [get_property $pin is_clock] ? {} : {no } }]clock"
    }
  }
  foreach name [dict keys $ports] {
    if { [llength [get_lib_pins -quiet ${design}_$tag/$design/$name]] == 0 } {
      lappend wrong "$name is missing"
    }
  }
  judge [expr { [llength $wrong] == 0 }] "$tag model pins" \
    "$bits pins, [llength $wrong] wrong [lrange $wrong 0 4]"
  dict set delays $tag [clock_to_output $file]
}

# Each corner in its own session, or the fast model carries the slow
# clock-to-output
if { [dict exists $delays ss] && [dict exists $delays ff] } {
  set slow [dict get $delays ss]
  set fast [dict get $delays ff]
  set not_faster {}
  dict for { pin value } $slow {
    if { ![dict exists $fast $pin] || [dict get $fast $pin] >= $value } {
      lappend not_faster $pin
    }
  }
  set example sample_valid
  judge [expr { [dict size $slow] > 0 && [llength $not_faster] == 0 }] \
    "fast clock-to-output below the slow one" \
    "[dict size $slow] outputs, [llength $not_faster] not faster [lrange $not_faster 0 4]"
  if { [dict exists $slow $example] && [dict exists $fast $example] } {
    puts [format "      %s: %.1f ps slow, %.1f ps fast" $example \
      [dict get $slow $example] [dict get $fast $example]]
  }
}

if { $failures > 0 } {
  error "$failures checks of the hand-off views failed"
}
