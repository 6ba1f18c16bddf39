# Route repair: the nets of the router's last markers, for a reroute among
# held wires

# Detailed routing can stall on a few markers that its own iterations do
# not clear. The nets named by those markers lose their wires here; the
# metal-only trial's route and splice steps (eco_wires.py hold,
# eco_trial_route.tcl, eco_trial_splice.tcl) then route them again with
# every other wire held as it is, and the route step fails if any marker
# is left. No cell is placed or moved.

set objects $::env(ECO_TRIAL_DIR)/objects
file mkdir $objects
read_db $::env(RESULTS_DIR)/5_2_detail_route_failed.odb
set block [ord::get_db_block]

set report_file $::env(REPORT_DIR)/detail_route_drc.rpt
if { ![file exists $report_file] } {
  error "no router report $report_file"
}
set report [open $report_file]
set lines [split [read $report] "\n"]
close $report

# Each marker is a "violation type" line followed by its sources. A source
# net:NAME is a net; a special net (power, ground) stays, since its
# straps and vias are not the router's. A marker with no signal net among
# its sources cannot be repaired here.
proc find_net { block name } {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  return $net
}
# Signal nets of each marker, in the report's order
set marker_nets {}
foreach line $lines {
  if { [regexp {^\s*violation type:\s*(.*)$} $line -> type] } {
    lappend marker_nets {}
    continue
  }
  if { ![regexp {^\s*srcs:\s*(.*)$} $line -> sources] } {
    continue
  }
  set index [expr { [llength $marker_nets] - 1 }]
  if { $index < 0 } {
    error "sources before the first marker in $report_file: $line"
  }
  foreach source [regexp -all -inline {\S+} $sources] {
    if { ![string match net:* $source] } {
      continue
    }
    set name [string range $source 4 end]
    set net [find_net $block $name]
    if { $net eq "NULL" } {
      error "marker [expr { $index + 1 }] names net $name, which is not in the database"
    }
    if { ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} } {
      lset marker_nets $index [concat [lindex $marker_nets $index] [list [$net getName]]]
    }
  }
  puts "Marker [expr { $index + 1 }] ($type): $sources"
}
set markers [llength $marker_nets]
if { $markers == 0 } {
  error "the router report lists no marker, so there is nothing to repair"
}
set changed {}
for { set index 0 } { $index < $markers } { incr index } {
  set nets [lindex $marker_nets $index]
  if { [llength $nets] == 0 } {
    error "marker [expr { $index + 1 }] has no signal net among its sources"
  }
  foreach name $nets {
    if { $name ni $changed } {
      lappend changed $name
    }
  }
}

foreach name $changed {
  set net [$block findNet $name]
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  puts "Changed net: $name, [llength [$net getITerms]] pins, [llength [$net getBTerms]] ports"
}
puts "Route repair: $markers markers, [llength $changed] nets to route again"
set list_file [open $objects/changed_nets.txt w]
puts $list_file [join $changed "\n"]
close $list_file

write_db $objects/patched.odb
write_def $objects/patched.def
