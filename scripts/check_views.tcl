# Reads the hand-off views back and holds them to the routed block's ports
# and spare cells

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

# Layout: pin shapes and labels of the GDS against the database and the
# abstract, in name, layer and rectangle. The GDS labels a supply net on one
# of its pin shapes only, so a shape without a label is matched by layer and
# rectangle, and each port needs a label on one of its shapes.
proc pin_shapes { terms kind } {
  set found [dict create]
  foreach term $terms {
    set boxes {}
    if { $kind eq "database" } {
      foreach bpin [$term getBPins] {
        lappend boxes {*}[$bpin getBoxes]
      }
    } else {
      foreach mpin [$term getMPins] {
        lappend boxes {*}[$mpin getGeometry]
      }
    }
    foreach box [box_list $boxes] {
      dict set found $box [$term getName]
    }
  }
  return $found
}

set technology $::env(PLATFORM_DIR)/KLayout/asap7.lyt
set microns [$block getDbUnitsPerMicron]
if { [catch { exec -ignorestderr $::env(PYTHON_EXE) [file dirname [info script]]/gds_pins.py \
                $views/$design.gds $technology $design } lines] } {
  judge 0 "GDS pins read" [lindex [split $lines \n] end]
} else {
  set layout_pins [dict create]
  set stray {}
  foreach line [split $lines \n] {
    if { [lindex $line 0] eq "label" } {
      lappend stray [lrange $line 1 2]
      continue
    }
    if { [llength $line] != 6 } {
      error "gds_pins.py: unparsed line '$line'"
    }
    lassign $line name layer x0 y0 x1 y1
    set box [list $layer]
    foreach value [list $x0 $y0 $x1 $y1] {
      lappend box [expr { round($value * $microns) }]
    }
    dict set layout_pins $box $name
  }

  set sides [list database [pin_shapes [$block getBTerms] database]]
  if { $master ne "NULL" } {
    lappend sides abstract [pin_shapes [$master getMTerms] abstract]
  }
  foreach { side pins } $sides {
    set wrong {}
    set labelled [dict create]
    dict for { box name } $layout_pins {
      if { ![dict exists $pins $box] } {
        lappend wrong "$name [lrange $box 0 2] only in the GDS"
      } elseif { $name ne "-" && $name ne [dict get $pins $box] } {
        lappend wrong "$name [lrange $box 0 2] is [dict get $pins $box] in the $side"
      } elseif { $name ne "-" } {
        dict set labelled $name 1
      }
    }
    dict for { box name } $pins {
      if { ![dict exists $layout_pins $box] } {
        lappend wrong "$name [lrange $box 0 2] not in the GDS"
      }
    }
    foreach name [lsort -unique [dict values $pins]] {
      if { ![dict exists $labelled $name] } {
        lappend wrong "$name has no label"
      }
    }
    foreach label $stray {
      lappend wrong "label $label off every pin shape"
    }
    judge [expr { [dict size $layout_pins] > 0 && [llength $wrong] == 0 }] "GDS pins against the $side" \
      "[dict size $layout_pins] shapes, [dict size $labelled] ports labelled, [llength $wrong] wrong [lrange $wrong 0 3]"
  }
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

# Supply voltage of a corner, as the kit's cell libraries give it. The
# check reads the kit itself rather than sharing the model writer's code,
# so that a fault in that code cannot pass here.
proc kit_voltage { variable } {
  foreach library $::env($variable) {
    set channel [open $library]
    if { [file extension $library] eq ".gz" } {
      zlib push gunzip $channel
    }
    set head [read $channel 8000]
    close $channel
    if { [regexp {voltage_map\s*\(\s*VDD\s*,\s*([0-9.]+)\s*\)} $head -> voltage] } {
      return $voltage
    }
  }
  error "no voltage_map of VDD in $variable"
}

# Timing models: parse, pins and directions as the layout's ports, exactly
# the two clock ports marked as clocks, the outline as area, and the
# supplies as pg_pin entries at the corner's voltage
set clock_ports {core_clk cfg_clk}
set outline [expr { double([$die dx]) * [$die dy] / [$block getDbUnitsPerMicron] ** 2 }]
set supplies [dict create]
foreach bterm [$block getBTerms] {
  set type [$bterm getSigType]
  if { $type in {POWER GROUND} } {
    dict set supplies [$bterm getName] [dict get {POWER primary_power GROUND primary_ground} $type]
  }
}
set delays [dict create]
foreach tag {ss ff func_1g2_ss func_1g2_ff shift_ss shift_ff} {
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
    if { [dict exists $supplies $name] } {
      lappend wrong "$name is a signal pin"
    } elseif { $direction ne [$bterm getIoType] } {
      lappend wrong "$name is $direction"
    }
    if { [get_property $pin is_clock] != ($name in $clock_ports) } {
      lappend wrong "$name is [expr { [get_property $pin is_clock] ? {} : {no } }]clock"
    }
  }
  foreach name [dict keys $ports] {
    if { ![dict exists $supplies $name] && [llength [get_lib_pins -quiet ${design}_$tag/$design/$name]] == 0 } {
      lappend wrong "$name is missing"
    }
  }
  judge [expr { [llength $wrong] == 0 }] "$tag model pins" \
    "$bits pins, [llength $wrong] wrong [lrange $wrong 0 4]"

  set area [get_property $cell area]
  judge [expr { abs($area - $outline) < 0.01 }] "$tag model area" \
    [format "%.3f um2 against the outline's %.3f um2" $area $outline]

  # OpenSTA keeps no pg_pin as a library pin, so the entries are read as text.
  set channel [open $file]
  set text [read $channel]
  close $channel
  set voltage [kit_voltage [dict get {ss SLOW_LIBERTY ff FAST_LIBERTY} [lindex [split $tag _] end]]]
  set wrong {}
  dict for { name type } $supplies {
    set expected [expr { $type eq "primary_power" ? $voltage : 0 }]
    if { ![regexp "pg_pin\\(\"$name\"\\)\\s*\\{(\[^{}\]*)\\}" $text -> body] } {
      lappend wrong "$name is no pg_pin"
    } elseif { ![regexp "pg_type\\s*:\\s*$type\\s*;" $body] || ![regexp {voltage_name\s*:\s*(\w+)\s*;} $body -> net] } {
      lappend wrong "$name is no $type"
    } elseif { ![regexp "voltage_map\\s*\\(\\s*$net\\s*,\\s*(\[-0-9.\]+)\\s*\\)" $text -> level] } {
      lappend wrong "$name has no voltage_map"
    } elseif { $level != $expected } {
      lappend wrong "$name at $level V"
    }
  }
  judge [expr { [dict size $supplies] > 0 && [llength $wrong] == 0 }] "$tag model supplies" \
    "[dict keys $supplies] as pg_pin, VDD at the kit's $voltage V, [llength $wrong] wrong [lrange $wrong 0 4]"
  dict set delays $tag [clock_to_output $file]
}

# Each corner in its own session, or the fast model carries the slow
# clock-to-output
foreach mode {{} func_1g2_ shift_} {
  if { ![dict exists $delays ${mode}ss] || ![dict exists $delays ${mode}ff] } {
    continue
  }
  set slow [dict get $delays ${mode}ss]
  set fast [dict get $delays ${mode}ff]
  set not_faster {}
  dict for { pin value } $slow {
    if { ![dict exists $fast $pin] || [dict get $fast $pin] >= $value } {
      lappend not_faster $pin
    }
  }
  set label [dict get {{} functional func_1g2_ {1.2 GHz functional} shift_ shift} $mode]
  judge [expr { [dict size $slow] > 0 && [llength $not_faster] == 0 }] \
    "$label fast clock-to-output below the slow one" \
    "[dict size $slow] outputs, [llength $not_faster] not faster [lrange $not_faster 0 4]"
  set example [expr { $mode eq "" ? "sample_valid" : "scan_out\[0\]" }]
  if { [dict exists $slow $example] && [dict exists $fast $example] } {
    puts [format "      %s: %.1f ps slow, %.1f ps fast" $example \
      [dict get $slow $example] [dict get $fast $example]]
  }
}

# Spare table of the manifest against the routed block's spare cells, entry
# by entry. A block without spares fails, as every release from 1.1 on
# carries them.
set database_spares [dict create]
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] } {
    dict set database_spares [$inst getName] $inst
  }
}
package require json
if { [catch {
  set channel [open $views/MANIFEST.json]
  set manifest [json::json2dict [read $channel]]
  close $channel
  set table [dict get $manifest spares]
} message] } {
  judge 0 "spare table reads" $message
} else {
  set wrong {}
  set listed [dict create]
  set with_use 0
  set wired_spares 0
  foreach entry $table {
    if { [catch {
      set name [dict get $entry instance]
      set cell [dict get $entry cell]
      set x [dict get $entry place x_um]
      set y [dict get $entry place y_um]
      set orientation [dict get $entry place orientation]
      set group [dict get $entry group]
      if { ![string is double -strict $x] || ![string is double -strict $y]
           || ![string is digit -strict $group] } {
        error "place or group is no number"
      }
    }] } {
      lappend wrong "unparsed entry {$entry}"
      continue
    }
    if { [dict exists $listed $name] } {
      lappend wrong "$name listed twice"
      continue
    }
    dict set listed $name 1
    if { ![dict exists $database_spares $name] } {
      lappend wrong "$name is no spare cell of the block"
      continue
    }
    set inst [dict get $database_spares $name]
    lassign [$inst getLocation] database_x database_y
    if { $cell ne [[$inst getMaster] getName] } {
      lappend wrong "$name is $cell in the table"
    }
    if { ![$inst isPlaced] } {
      lappend wrong "$name is not placed"
    } elseif { round($x * $microns) != $database_x || round($y * $microns) != $database_y
               || $orientation ne [$inst getOrient] } {
      lappend wrong "$name at ($x $y) $orientation in the table"
    }
    if { ![regexp {^spare_g([0-9]+)_} $name -> number] || [scan $number %d] != [scan $group %d] } {
      lappend wrong "$name in group $group in the table"
    }

    # A spare is wired once one of its inputs has left its group's ties.
    if { [dict exists $entry use] } {
      incr with_use
      set wired 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI}
             && ($net eq "NULL" || ![regexp "^spare_g${number}_(low|high)\$" [$net getName]]) } {
          set wired 1
        }
      }
      if { $wired != ([dict get $entry use] ne "free") } {
        lappend wrong "$name is [expr { $wired ? {wired} : {free} }], the table says [dict get $entry use]"
      }
      if { $wired } {
        incr wired_spares
      }
    }
  }
  if { $with_use != 0 && $with_use != [llength $table] } {
    lappend wrong "$with_use of [llength $table] entries give a use"
  }
  foreach name [dict keys $database_spares] {
    if { ![dict exists $listed $name] } {
      lappend wrong "$name is missing"
    }
  }
  if { [dict size $database_spares] == 0 } {
    lappend wrong "no spare cell in the block"
  }
  judge [expr { [llength $wrong] == 0 }] "spare table against the routed block" \
    "[dict size $database_spares] spare cells in the block, [llength $table] in the table,\
     $wired_spares wired, [llength $wrong] wrong [lrange $wrong 0 4]"
}

if { $failures > 0 } {
  error "$failures checks of the hand-off views failed"
}
