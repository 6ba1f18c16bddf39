# Rule check of a route among held wires, on the spliced database
#
# In the scratch session the held wires are special nets, against which the
# router keeps no corner spacing on M2 and M3. The detailed router's own
# check (drt::check_drc) on the spliced database sees every net as
# routed. Each marker that names a rerouted net and another signal net
# sends the rerouted net into the next round, with its wire destroyed;
# where the other net is held, the marker's box, grown by
# HELD_ROUTE_BLOCKAGE_MARGIN, becomes a routing blockage of the next
# rounds' scratch sessions (held_blockages.py), so that the net takes
# another way past the held wire. Where both were rerouted, both go. In
# run 039 a second round that rerouted the held neighbour as well (a
# 28-pin net among the full rows at the west edge) left a short against
# another held wire. Markers that name no rerouted net, or only one net,
# are left as they are: on run 037's routed database the check read 404
# markers from a read-back of the database, where the detailed router had
# left 2, and among those that named the nets rerouted by run 038's route
# ECO it read exactly the two corner spacings that signoff found.

set dir $::env(ECO_TRIAL_DIR)
set objects $dir/objects
set reports $dir/reports
file mkdir $reports
read_db $dir/results/final.odb
set block [ord::get_db_block]

set list_file [open $objects/rerouted_nets.txt]
set rerouted [split [string trim [read $list_file]] "\n"]
close $list_file
if { [llength $rerouted] == 0 } {
  error "no rerouted net is listed in $objects/rerouted_nets.txt"
}

set report_file $reports/held_route_check.rpt
file delete $report_file
drt::check_drc -output_file $report_file
if { ![file exists $report_file] } {
  error "the rule check wrote no report"
}
source [file dirname [info script]]/held_markers.tcl
set dbu [$block getDbUnitsPerMicron]
set markers [read_markers $block $report_file]
set next {}
set blockages {}
foreach marker $markers {
  lassign $marker type sources nets box
  set named 0
  foreach name $nets {
    if { $name in $rerouted } {
      set named 1
    }
  }
  if { !$named || [llength $nets] < 2 } {
    continue
  }
  if { [llength $box] != 5 } {
    error "marker without a box after its sources in $report_file: $sources"
  }
  lassign $box layer x1 y1 x2 y2
  set held {}
  foreach name $nets {
    if { $name in $rerouted } {
      if { $name ni $next } {
        lappend next $name
      }
    } else {
      lappend held $name
    }
  }
  if { [llength $held] > 0 } {
    set grow [expr { $::env(HELD_ROUTE_BLOCKAGE_MARGIN) / 1000.0 }]
    lappend blockages [list $layer \
      [expr { round(($x1 - $grow) * $dbu) }] [expr { round(($y1 - $grow) * $dbu) }] \
      [expr { round(($x2 + $grow) * $dbu) }] [expr { round(($y2 + $grow) * $dbu) }]]
  }
  puts "Marker ($type) on $layer at ($x1, $y1): $sources; held: [join $held {, }]"
}
puts "Held route check: [llength $markers] markers in the block, [llength $next] rerouted nets named,\
  [llength $blockages] routing blockages against held wires"

file delete $objects/again
if { [llength $next] == 0 } {
  exit 0
}
set list_file [open $objects/blockages.txt a]
foreach box $blockages {
  puts $list_file $box
}
close $list_file
next_round $block $objects $next w
