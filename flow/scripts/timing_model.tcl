# Liberty timing model of the routed block at one corner, in one mode

# One corner a session: with both loaded, the fast model took the slow
# corner's clock-to-output, which hides hold misses at the cluster level.
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set variable [dict get {slow SLOW_LIBERTY fast FAST_LIBERTY} $corner]
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
suppress_message STA 1111
define_corners $corner
foreach file $::env($variable) {
  read_liberty -corner $corner $file
}
read_db $::env(VIEW_DB)

# Constraints of the built tree on extracted parasitics
# The port budgets are taken from the register nearest the mean clock
# arrival, so the SPEF is read before the constraints.
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
report_parasitic_annotation

set tag [dict get {slow ss fast ff} $corner]
if { $mode ne "func" } {
  set tag ${mode}_$tag
}
set design $::env(DESIGN_NAME)

# Constraints as signoff reads them, one corner a session. With both
# corners loaded the budgets would count from a register that suits
# neither corner exactly.
write_sdc -no_timestamp $::env(VIEW_DIR)/${design}_$tag.sdc

# Neighbours' drive
# write_timing_model counts the driving cell of a clock port into every
# arc, so the cells are taken off all inputs. set_drive does not replace a
# driving cell in OpenSTA, so the cell is cleared at the command's level.
# Each input keeps the slews that its driving cell gave it, so that the
# first stages inside are timed as in the block's own sign-off.
report_worst_slack -max
set slews {}
foreach port [all_inputs] {
  set values {}
  foreach property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
    lappend values [get_property $port $property]
  }
  lappend slews $port $values
}
foreach port [all_inputs] {
  sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall all
}
foreach { port values } $slews {
  lassign $values max_rise max_fall min_rise min_fall
  set_input_transition -max -rise $max_rise $port
  set_input_transition -max -fall $max_fall $port
  set_input_transition -min -rise $min_rise $port
  set_input_transition -min -fall $min_fall $port
}

# write_timing_model adds the load of each table entry to the load that
# the constraints put on the port, so the outputs are left unloaded. A
# changed load counts only once the parasitics are read again.
set_load 0 [all_outputs]
read_spef $::env(VIEW_SPEF)

report_checks -path_delay min_max -to [get_ports sample_valid] -format full_clock_expanded \
  -fields {slew cap} -digits 1

set file $::env(VIEW_DIR)/${design}_$tag.lib
write_timing_model -library_name ${design}_$tag -cell_name $design $file

# Bounds without clock latency
# write_timing_model subtracts the register's clock arrival from every setup
# arc, which a set_max_delay -ignore_clock_latency from a port must not. Such
# a port's setup arc to the clock is written again as the data delay plus
# the setup time, the worst over its registers, and any other check on
# those paths stops the session.
set channel [open $::env(VIEW_DIR)/${design}_$tag.sdc]
set written [string map [list "\\\n" " "] [read $channel]]
close $channel
set unlatched {}
foreach line [split $written \n] {
  set line [string trim $line]
  if { ![string match "set_max_delay *-ignore_clock_latency*" $line] || ![string match "*get_ports*" $line] } {
    continue
  }
  if { ![regexp {^set_max_delay\s+-ignore_clock_latency\s+-from\s+\[get_ports\s+\{?([^\]\}]+)\}?\]\s+-to\s+\[get_clocks\s+\{?([^\]\}]+)\}?\]\s+[0-9.]+$} \
          $line -> port clock] } {
    error "unparsed bound '$line'"
  }
  set arcs {}
  foreach transition {rise fall} {
    set worst ""
    foreach path_end [find_timing_paths -${transition}_from [get_ports $port] -to [get_clocks $clock] \
                        -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      if { ![$path_end is_path_delay] } {
        error "$port to $clock: [get_full_name [[$path_end path] pin]] is timed by a check other than the bound"
      }
      set path [$path_end path]
      set delay [expr { ([$path_end data_arrival_time] - [[$path start_path] arrival] + [$path_end margin]) * 1e12 }]
      if { $worst eq "" || $delay > $worst } {
        set worst $delay
      }
    }
    if { $worst eq "" } {
      error "$port to $clock: no $transition path under the bound"
    }
    lappend arcs [format %.5f $worst]
  }
  lappend unlatched $port $clock $arcs
}

# Supply voltage of the corner, as the kit's cell libraries give it
set voltage ""
foreach library $::env($variable) {
  set channel [open $library]
  if { [file extension $library] eq ".gz" } {
    zlib push gunzip $channel
  }
  set head [read $channel 8000]
  close $channel
  if { [regexp {voltage_map\s*\(\s*VDD\s*,\s*([0-9.]+)\s*\)} $head -> found] } {
    if { $voltage ne "" && $found != $voltage } {
      error "$library has VDD at $found V, another library of the corner at $voltage V"
    }
    set voltage $found
  }
}
if { $voltage eq "" } {
  error "no voltage_map of VDD in the $corner libraries"
}

# Outline area and supply pins
# The writer gives the cell area and lists the supplies as plain inout
# pins. The cluster counts the footprint, and its power-aware tools need
# pg_pin entries with a voltage map.
set block [ord::get_db_block]
set die [$block getDieArea]
set microns [$block getDbUnitsPerMicron]
set outline [format %.3f [expr { double([$die dx]) * [$die dy] / $microns / $microns }]]
set power {}
set ground {}
foreach bterm [$block getBTerms] {
  switch [$bterm getSigType] {
    POWER { lappend power [$bterm getName] }
    GROUND { lappend ground [$bterm getName] }
  }
}
if { [llength $power] != 1 || [llength $ground] != 1 } {
  error "expected one power and one ground port, found {$power} and {$ground}"
}

set channel [open $file]
set text [read $channel]
close $channel

# Each bound's setup arc, found once in its port's pin group
foreach { port clock arcs } $unlatched {
  set start [string first "pin(\"$port\") \{" $text]
  if { $start < 0 || [string first "pin(\"$port\") \{" $text [expr { $start + 1 }]] >= 0 } {
    error "$file: no single pin group of $port"
  }
  set depth 0
  for { set end [string first "\{" $text $start] } { $end < [string length $text] } { incr end } {
    switch -- [string index $text $end] {
      "\{" { incr depth }
      "\}" { incr depth -1; if { $depth == 0 } { break } }
    }
  }
  set group [string range $text $start $end]
  # The group's braces are written as \x7b and \x7d.
  set arc "(related_pin\\s*:\\s*\"$clock\";\\s*timing_type\\s*:\\s*setup_rising;\\s*rise_constraint\\(scalar\\)\\s*\\x7b\\s*values\\(\")(\[-0-9.eE\]+)(\"\\);\\s*\\x7d\\s*fall_constraint\\(scalar\\)\\s*\\x7b\\s*values\\(\")(\[-0-9.eE\]+)(\"\\);)"
  if { [regexp -all $arc $group] != 1 } {
    error "$file: no single scalar setup arc of $port to $clock"
  }
  regexp $arc $group -> before rise middle fall after
  lassign $arcs new_rise new_fall
  regsub $arc $group "\\1$new_rise\\3$new_fall\\5" group
  set text [string replace $text $start $end $group]
  puts "$port to $clock, bound without clock latency: setup arc $rise and $fall ps written again as $new_rise and $new_fall ps"
}

if { [regsub -all {(\n\s*area\s*:[ \t]*)[-+0-9.eE]+[ \t]*;?} $text "\\1$outline;" text] != 1 } {
  error "$file: no single cell area to replace"
}
set description "$design, [dict get {func functional func_1g2 {1.2 GHz functional} shift {scan shift}} $mode] mode,\
  $corner corner at $voltage V, written by flow/scripts/timing_model.tcl"
if { [regsub {comment\s*:\s*"[^"]*"\s*;} $text "comment : \"$description\";" text] != 1 } {
  error "$file: no library comment"
}
if { [regsub {(\n(\s*)nom_voltage\s*:\s*)[0-9.]+\s*;} $text \
        "\\1$voltage;\n\\2voltage_map ($power, $voltage);\n\\2voltage_map ($ground, 0);" text] != 1 } {
  error "$file: no nom_voltage"
}
foreach {name type} [list $power primary_power $ground primary_ground] {
  set entry "pg_pin(\"$name\") {\n      pg_type : $type;\n      voltage_name : $name;\n    }"
  if { [regsub "pin\\(\"$name\"\\)\\s*\\{\[^{}\]*\\}" $text $entry text] != 1 } {
    error "$file: no single pin $name"
  }
}
set signals [regsub -all {(\n(\s*)direction\s*:\s*(input|output|inout)\s*;)} $text \
  "\\1\n\\2related_power_pin : $power;\n\\2related_ground_pin : $ground;" text]
if { $signals == 0 } {
  error "$file: no signal pins"
}

set channel [open $file w]
puts -nonewline $channel $text
close $channel
puts "$file: area $outline um2, $power and $ground at $voltage V and 0 V, $signals pin entries"
