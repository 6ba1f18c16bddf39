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

source [file dirname [info script]]/held_markers.tcl
set markers [read_markers $block $report_file]
if { [llength $markers] == 0 } {
  error "$report_file lists no marker"
}
set added {}
set index 0
foreach marker $markers {
  lassign $marker type sources nets
  incr index
  set held {}
  foreach name $nets {
    if { $name ni $changed } {
      lappend held $name
    }
  }
  if { [llength $held] == 0 } {
    error "marker $index ($type: $sources) names no held signal net"
  }
  puts "Marker ($type): $sources; held: [join $held {, }]"
  foreach name $held {
    if { $name ni $added } {
      lappend added $name
    }
  }
}
puts "Held route expand: [llength $markers] markers, [llength $added] held nets to route with the others"
set list_file [open $objects/rerouted_nets.txt a]
puts $list_file [join $added "\n"]
close $list_file
next_round $block $objects $added a
