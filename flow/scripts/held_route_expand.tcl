# Held nets that a route among held wires could not get past
#
# When the scratch session's router ends with markers (eco_trial_route.tcl
# fails), each signal net of a marker that the round held is destroyed in
# the round's starting database and routed in the next round with the
# others. In run 039 a clock net rerouted past a blockage kept a short
# against a held delay cell's net on M2 through its last iterations; that
# net, of two pins, could move and the clock net could not. A marker with
# no held signal net fails the step, since another round would route the
# same nets among the same wires.

set dir $::env(ECO_TRIAL_DIR)
set objects $dir/objects
set report_file $dir/reports/route_drc.rpt
if { ![file exists $report_file] } {
  error "no scratch router report $report_file"
}
read_db $objects/patched.odb
set block [ord::get_db_block]

set list_file [open $objects/changed_nets.txt]
set changed [split [string trim [read $list_file]] "\n"]
close $list_file

proc find_net { block name } {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  return $net
}
set channel [open $report_file]
set lines [split [read $channel] "\n"]
close $channel
set markers 0
set added {}
foreach line $lines {
  if { [regexp {^\s*violation type:\s*(.*)$} $line -> type] } {
    incr markers
    continue
  }
  if { ![regexp {^\s*srcs:\s*(.*)$} $line -> sources] } {
    continue
  }
  set held {}
  foreach source [regexp -all -inline {\S+} $sources] {
    if { ![string match net:* $source] } {
      continue
    }
    set net [find_net $block [string range $source 4 end]]
    if { $net eq "NULL" } {
      error "a marker names net $source, which is not in the database"
    }
    if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$net getName] ni $changed } {
      lappend held [$net getName]
    }
  }
  if { [llength $held] == 0 } {
    error "marker $markers ($type: $sources) names no held signal net"
  }
  puts "Marker ($type): $sources; held: [join $held {, }]"
  foreach name $held {
    if { $name ni $added } {
      lappend added $name
    }
  }
}
if { $markers == 0 } {
  error "$report_file lists no marker"
}
foreach name $added {
  set net [$block findNet $name]
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  puts "Changed net: $name, [llength [$net getITerms]] pins, [llength [$net getBTerms]] ports"
}
puts "Held route expand: $markers markers, [llength $added] held nets to route with the others"
set list_file [open $objects/changed_nets.txt a]
puts $list_file [join $added "\n"]
close $list_file
set list_file [open $objects/rerouted_nets.txt a]
puts $list_file [join $added "\n"]
close $list_file
write_db $objects/patched.odb
write_def $objects/patched.def
close [open $objects/again w]
