# Metal-only trial: one spare buffer cut into a net that feeds register data pins

source [file dirname [info script]]/load.tcl
set_thread_count $::env(ECO_TRIAL_THREADS)
set ::clock_tree_built 1
load_design $::env(ECO_TRIAL_START)
set block [ord::get_db_block]
set objects $::env(ECO_TRIAL_DIR)/objects
file mkdir $objects

foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_TRIAL_SPEF)
}

# Free spare buffers
# A spare is free while a tie cell drives its input.
proc input_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return $iterm
    }
  }
  return NULL
}
proc output_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}
set spare_names {}
foreach inst [$block getInsts] {
  if { [string match $::env(ECO_TRIAL_SPARE_PATTERN) [$inst getName]] } {
    lappend spare_names [$inst getName]
  }
}
set spares {}
foreach name [lsort $spare_names] {
  set inst [$block findInst $name]
  set tie_net [[input_iterm $inst] getNet]
  if { $tie_net eq "NULL" || [output_iterm $inst] eq "NULL" } {
    continue
  }
  set tie_driver [$tie_net getFirstOutput]
  if { $tie_driver ne "NULL" && [string match TIE* [[[$tie_driver getInst] getMaster] getName]] } {
    lappend spares $inst
  }
}
puts "Free spare buffers: [llength $spares]"
if { [llength $spares] == 0 } {
  error "no spare buffer matching $::env(ECO_TRIAL_SPARE_PATTERN) has a tied input"
}

# Worst slack through a pin at one corner, in ps
proc pin_slack { pin path_delay corner } {
  set paths [find_timing_paths -through [get_pins $pin] -path_delay $path_delay \
               -scenes $corner -group_path_count 1]
  if { [llength $paths] == 0 } {
    return inf
  }
  return [get_property [lindex $paths 0] slack]
}

# Candidate nets
# A net that drives register data pins only, whose every pin lies within
# the radius of the spare, and whose slacks clear the margins at both
# corners. The nearest one wins.
set radius [expr { $::env(ECO_TRIAL_RADIUS) * [$block getDbUnitsPerMicron] }]
set setup_margin $::env(ECO_TRIAL_SETUP_MARGIN)
set hold_margin $::env(ECO_TRIAL_HOLD_MARGIN)
proc distance { inst x y } {
  set box [$inst getBBox]
  set dx [expr { ([$box xMin] + [$box xMax]) / 2 - $x }]
  set dy [expr { ([$box yMin] + [$box yMax]) / 2 - $y }]
  return [expr { hypot($dx, $dy) }]
}
proc register_data_pin { iterm } {
  set inst [$iterm getInst]
  return [expr { [[$inst getMaster] isSequential] && ![$inst isDoNotTouch]
                 && [[$iterm getMTerm] getName] in {D SI}
                 && ![string match spare_* [$inst getName]] }]
}
set choice {}
foreach spare $spares {
  set box [$spare getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set candidates {}
  set seen [dict create]
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isSequential] || [distance $inst $x $y] > $radius } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { ![register_data_pin $iterm] || $net eq "NULL" || [dict exists $seen $net] } {
        continue
      }
      dict set seen $net 1
      set driver [$net getFirstOutput]
      if { $driver eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"
           || [$net isDoNotTouch] || [llength [$net getBTerms]] > 0
           || [[$driver getInst] isDoNotTouch]
           || [[[$driver getInst] getMaster] getType] ne "CORE"
           || [distance [$driver getInst] $x $y] > $radius } {
        continue
      }
      set loads {}
      set usable 1
      foreach load [$net getITerms] {
        if { $load eq $driver } {
          continue
        }
        if { ![register_data_pin $load] || [distance [$load getInst] $x $y] > $radius } {
          set usable 0
          break
        }
        lappend loads $load
      }
      if { $usable && [llength $loads] <= 4 } {
        lappend candidates [list [distance $inst $x $y] $driver $loads]
      }
    }
  }
  puts "Candidate nets near [$spare getName]: [llength $candidates]"

  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate -> driver loads
    set driver_pin [[$driver getInst] getName]/[[$driver getMTerm] getName]
    set slacks {}
    foreach corner {slow fast} {
      dict set slacks $corner setup [pin_slack $driver_pin max $corner]
      dict set slacks $corner hold [pin_slack $driver_pin min $corner]
    }
    puts [format "Candidate %s, %.1f um: setup %.1f / %.1f ps, hold %.1f / %.1f ps (slow / fast)" \
      [[$driver getNet] getName] [expr { [lindex $candidate 0] / [$block getDbUnitsPerMicron] }] \
      [dict get $slacks slow setup] [dict get $slacks fast setup] \
      [dict get $slacks slow hold] [dict get $slacks fast hold]]
    set clear 1
    foreach corner {slow fast} {
      if { [dict get $slacks $corner setup] < $setup_margin
           || [dict get $slacks $corner hold] < $hold_margin } {
        set clear 0
      }
    }
    if { $clear } {
      set choice [list $spare $driver $loads $slacks]
      break
    }
  }
  if { $choice ne {} } {
    break
  }
}
if { $choice eq {} } {
  error "no register net within $::env(ECO_TRIAL_RADIUS) um of a free spare clears\
    $setup_margin ps of setup and $hold_margin ps of hold"
}

lassign $choice spare driver loads slacks
set net [$driver getNet]
set spare_input [input_iterm $spare]
set spare_output [output_iterm $spare]
set tie_net [$spare_input getNet]
puts "Spare: [$spare getName] ([[$spare getMaster] getName]) at [$spare getLocation]"
puts "Net: [$net getName], driver [[$driver getInst] getName]/[[$driver getMTerm] getName]"
foreach load $loads {
  puts "  load [[$load getInst] getName]/[[$load getMTerm] getName]"
}
foreach corner {slow fast} {
  puts [format "  %-5s setup %8.1f ps, hold %8.1f ps" $corner \
    [dict get $slacks $corner setup] [dict get $slacks $corner hold]]
}

# Cut
# The dont_touch of the spare and its tie net is lifted for the
# reconnection only.
set tie_touch [$tie_net isDoNotTouch]
$tie_net setDoNotTouch 0
$spare setDoNotTouch 0
$spare_input disconnect
$spare_input connect $net
set spare_net [odb::dbNet_create $block [$spare getName]_output]
$spare_output connect $spare_net
foreach load $loads {
  $load disconnect
  $load connect $spare_net
}
$spare setDoNotTouch 1
$tie_net setDoNotTouch $tie_touch

# Changed nets lose their wires
# No cell is placed or moved, so the fill stays as the start has it.
set changed [list $net $spare_net $tie_net]
foreach changed_net $changed {
  if { [$changed_net getWire] ne "NULL" } {
    odb::dbWire_destroy [$changed_net getWire]
  }
}
set list_file [open $objects/changed_nets.txt w]
foreach changed_net $changed {
  puts $list_file [$changed_net getName]
  puts "Changed net: [$changed_net getName], [llength [$changed_net getITerms]] pins"
}
close $list_file

write_db $objects/patched.odb
write_def $objects/patched.def
