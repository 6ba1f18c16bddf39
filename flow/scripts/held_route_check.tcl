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
set channel [open $report_file]
set lines [split [read $channel] "\n"]
close $channel

proc find_net { block name } {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  return $net
}
set dbu [$block getDbUnitsPerMicron]
set markers 0
set type ""
set next {}
set blockages {}
for { set index 0 } { $index < [llength $lines] } { incr index } {
  set line [lindex $lines $index]
  if { [regexp {^\s*violation type:\s*(.*)$} $line -> type] } {
    incr markers
    continue
  }
  if { ![regexp {^\s*srcs:\s*(.*)$} $line -> sources] } {
    continue
  }
  if { $type eq "" } {
    error "sources before the first marker in $report_file: $line"
  }
  set nets {}
  foreach source [regexp -all -inline {\S+} $sources] {
    if { ![string match net:* $source] } {
      continue
    }
    set name [string range $source 4 end]
    set net [find_net $block $name]
    if { $net eq "NULL" } {
      error "a marker names net $name, which is not in the database"
    }
    if { ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getName] ni $nets } {
      lappend nets [$net getName]
    }
  }
  set named 0
  foreach name $nets {
    if { $name in $rerouted } {
      set named 1
    }
  }
  if { $named && [llength $nets] >= 2 } {
    if { ![regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
           [lindex $lines [expr { $index + 1 }]] -> x1 y1 x2 y2 layer] } {
      error "marker without a box after its sources in $report_file: $line"
    }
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
}
if { $markers == 0 && [llength $lines] > 1 } {
  error "$report_file holds no marker line that the check can read"
}
puts "Held route check: $markers markers in the block, [llength $next] rerouted nets named,\
  [llength $blockages] routing blockages against held wires"

file delete $objects/again
if { [llength $next] == 0 } {
  exit 0
}
foreach name $next {
  set net [$block findNet $name]
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  puts "Changed net: $name, [llength [$net getITerms]] pins, [llength [$net getBTerms]] ports"
}
set list_file [open $objects/changed_nets.txt w]
puts $list_file [join $next "\n"]
close $list_file
set list_file [open $objects/blockages.txt a]
foreach box $blockages {
  puts $list_file $box
}
close $list_file
write_db $objects/patched.odb
write_def $objects/patched.def
close [open $objects/again w]
